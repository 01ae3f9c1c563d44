# ==============================================================================
# port_slew.tcl
# Output port slew at SS against the transition target
# ==============================================================================

set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# Output transition target of the interface specification, section 11
set limit [expr {[info exists ::env(PORT_LIMIT_PS)] ? $::env(PORT_LIMIT_PS) : 200.0}]

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
read_liberty $library_dir/fakeram7_64x256.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(PORT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# For a database changed after its extraction, PORT_SPEF=placement estimates
# the parasitics from the placement instead.
if {$::env(PORT_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement"
} else {
  read_spef $::env(PORT_SPEF)
  set source [file tail $::env(PORT_SPEF)]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Slew at each output
# ------------------------------------------------------------------------------

# The load is the SDC's 2.3 fF. The driver's distance from the pin is given
# with each miss, since a port buffer left in the core is the usual cause.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ports {}
foreach port [get_ports -quiet [all_outputs]] {
  set name [get_full_name $port]
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {![string is double -strict $slew]} {
    error "no slew at output port $name"
  }
  set bterm  [$block findBTerm $name]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "output port $name has no driving cell"
  }
  set port_box   [$bterm getBBox]
  set driver_box [$driver getBBox]
  set distance [expr {(abs([$port_box xMin] + [$port_box xMax] - [$driver_box xMin] - [$driver_box xMax])
                       + abs([$port_box yMin] + [$port_box yMax] - [$driver_box yMin] - [$driver_box yMax]))
                      / 2.0 / $dbu}]
  set cell [$driver getInst]
  lappend ports [list $name $slew [$cell getName] [[$cell getMaster] getName] $distance]
}
if {[llength $ports] == 0} {
  error "no output ports found in $::env(PORT_DB)"
}
set ports [lsort -real -decreasing -index 1 $ports]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set over {}
foreach entry $ports {
  if {[lindex $entry 1] > $limit} {
    lappend over $entry
  }
}
lassign [lindex $ports 0] worst_name worst_slew

puts "Output port slew at SS, parasitics $source, limit [format %.0f $limit] ps"
if {[llength $over] == 0} {
  puts [format "PASS port_slew: %d ports, worst %s at %.1f ps, limit %.0f ps" \
    [llength $ports] $worst_name $worst_slew $limit]
  exit
}

puts ""
puts [format "%-22s %9s  %-30s %-22s %9s" port slew driver cell "from pin"]
foreach entry $over {
  puts [format "%-22s %6.1f ps  %-30s %-22s %6.1f um" {*}$entry]
}
puts ""
puts [format "PENDING port_slew  %d of %d output ports over %.0f ps at SS with 2.3 fF, worst %s at %.1f ps" \
  [llength $over] [llength $ports] $limit $worst_name $worst_slew]
puts [format "FAIL port_slew: %d ports over %.0f ps" [llength $over] $limit]
exit 1
