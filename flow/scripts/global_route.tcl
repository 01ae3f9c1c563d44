# ==============================================================================
# global_route.tcl
# Global route with electrical and setup repair
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl
source [file dirname [info script]]/clocks.tcl

read_db $flow_dir/cts.odb
set block [ord::get_db_block]
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Scan enable and the chain inputs stay free, as in the earlier stages.
unset_case_analysis [get_ports {scan_en scan_in*}]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the
# power grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 carries the rails and most pin access. Less global routing there leaves
# the detailed router room around the pins.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# With CLOCK_TRUNK_RULE=1 the resistance-aware mode routes the clock nets
# first and weighs each layer's resistance when it assigns layers to them
# and to the nets of least slack. M4 and M5 have about 20 ohm/um against 12
# on M6 and M7.
set resistance_aware [expr {[info exists ::env(CLOCK_TRUNK_RULE)] && $::env(CLOCK_TRUNK_RULE)
                            ? {-resistance_aware} : {}}]
pin_access
set routed [catch {
  global_route {*}$resistance_aware \
    -congestion_iterations    100 \
    -congestion_report_file   $flow_dir/reports/congestion.rpt \
    -verbose
} message]
if {$routed} {
  write_db $flow_dir/grt_failed.odb
  error "global route left overflow, see reports/congestion.rpt: $message"
}

estimate_parasitics -global_routing
puts "Timing at global route"
report_setup_by_clock slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period

# Global route is where the run is judged. A block that misses setup by more
# than this is not worth a detailed route, whatever repair follows.
set worst_setup [sta::worst_slack_cmd max]
set setup_floor -100.0
if {$worst_setup < $setup_floor} {
  check_names [ord::get_db_block]
  write_db $flow_dir/grt.odb
  error [format "setup slack %.1f ps at global route, stopping" $worst_setup]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Slew and capacitance are repaired on every run, with margins, since the
# routed wires of run R1 left 55 pins over the slew limit. Hold is repaired
# after this, one corner and mode a session.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_design.rpt
estimate_parasitics -global_routing

set worst_setup [sta::worst_slack_cmd max]
if {$worst_setup < 0.0} {
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_timing.rpt
  estimate_parasitics -global_routing
}

puts "Timing after repair at global route"
report_setup_by_clock slow
puts [format "Slew violations %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

check_names [ord::get_db_block]
write_db $flow_dir/grt.odb
