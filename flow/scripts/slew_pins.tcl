# ==============================================================================
# slew_pins.tcl
# Pins over the slew target at SS, on extracted parasitics
# ==============================================================================

# The slew limit of 320 ps binds at SS, where the eco stage's hold session
# (FF only) cannot see it, so this session of its own lists the pins for the
# eco stage. The target leaves 10 ps below the limit.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set target       310.0

source [file dirname [info script]]/libraries.tcl

suppress_message STA 1212
foreach library [cell_libraries SS] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db   $flow_dir/$::env(ECO_INPUT)
read_spef $flow_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every input pin of a cell, since a load's slew is never below its
# driver's. The output ports carry no Liberty limit and are left out.
set over  {}
set worst 0.0
set count 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  incr count
  if {$slew > $target} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$count == 0} {
  error "no input pins found"
}

set out [open $::env(ECO_SLEW_PINS) w]
foreach entry $over {
  puts $out [format "%s %.1f" {*}$entry]
}
close $out
puts [format "Slew at SS: worst %.1f ps over %d input pins, %d over %.0f ps" \
  $worst $count [llength $over] $target]
