# ==============================================================================
# port_slew.tcl
# Slew at the output ports of the final layout at SS, with the func SDC's load
# ==============================================================================
# Output ports carry no Liberty limit, so neither the flow nor the sign-off
# run judges them; the chip's receiving buffer must accept what this lists.
# Env: PLATFORM_DIR, FLOW_DIR (final.odb, final.spef), SDC_FILE, PORT_LIMIT_PS

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set limit        [expr {[info exists ::env(PORT_LIMIT_PS)] ? $::env(PORT_LIMIT_PS) : 320.0}]

suppress_message STA 1212
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set ports {}
foreach port [get_ports -quiet [all_outputs]] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  lappend ports [list [get_full_name $port] $slew]
}
if {[llength $ports] == 0} {
  error "port_slew.tcl: no output ports found"
}
set over 0
foreach entry [lsort -real -decreasing -index 1 $ports] {
  lassign $entry name slew
  if {$slew > $limit} {
    incr over
  }
}
puts [format "Output port slew at SS: %d ports, %d over %.0f ps" [llength $ports] $over $limit]
foreach entry [lrange [lsort -real -decreasing -index 1 $ports] 0 9] {
  puts [format "  %-24s %7.1f ps" {*}$entry]
}
