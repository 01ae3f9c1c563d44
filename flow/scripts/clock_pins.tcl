# ==============================================================================
# clock_pins.tcl
# Register clock pins over the clock slew target at TT, on extracted parasitics
# ==============================================================================

# The clock slew limit of 60 ps holds at TT, where the eco stage's hold
# session (FF only) cannot see it, so this session of its own lists the pins
# for the eco stage. The target leaves 5 ps below the limit.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set target       55.0

source [file dirname [info script]]/libraries.tcl

suppress_message STA 1212
foreach library [cell_libraries TT] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db   $flow_dir/$::env(ECO_INPUT)
read_spef $flow_dir/$::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set over  {}
set worst 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  incr count
  if {$slew > $target} {
    lappend over [list [get_full_name $pin] $slew]
  }
}
if {$count == 0} {
  error "no register clock pins found"
}

set out [open $::env(ECO_CLOCK_PINS) w]
foreach entry $over {
  puts $out [format "%s %.1f" {*}$entry]
}
close $out
puts [format "Clock slew at TT: worst %.1f ps over %d register clock pins, %d over %.0f ps" \
  $worst $count [llength $over] $target]
