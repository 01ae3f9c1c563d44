# ==============================================================================
# route.tcl
# Antenna check and detailed route
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

read_db $flow_dir/grt_hold.odb
set block [ord::get_db_block]
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_in*}]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# Slew once more after the hold repairs: a chain of HB delay cells on a
# long scan link left 13 pins over the limit at global route.
estimate_parasitics -global_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_route.rpt
global_connect

# Setup and hold after the repairs, which saw one corner at a time
estimate_parasitics -global_routing
puts "Timing before detailed route"
report_setup_by_clock slow
report_hold fast
puts [format "Slew violations %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/route_electrical.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF has no antenna rules and the kit no diode cell, so the
# check stands for the repair.
check_antennas -report_file $flow_dir/reports/grt_antennas.rpt

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc      $flow_dir/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

check_antennas -report_file $flow_dir/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $flow_dir/route.odb
