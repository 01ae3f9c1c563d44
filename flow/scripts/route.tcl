# ==============================================================================
# route.tcl
# Antenna check and detailed route
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl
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

# Each macro gets blockages on M2 and M3 along its pin side, 30 nm wide and
# outside the macro, for the detailed route only. In run R2 the router left
# one M2 spacing violation through all 64 passes: a via from M3 to M2 on the
# track next to the pin edge of an SRAM, 13 nm from the macro's M2
# obstruction, at the foot of an M3 wire that ran along that track. The
# strips shut that track on both layers, as the eco stage's strips along
# the same side did in run R8; a via on the next track, 36 nm out, keeps
# 19 nm to the strip, over the M2 spacing of 18 nm.
set dbu    [$block getDbUnitsPerMicron]
set strip  [expr {round(0.03 * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sum_x 0.0
  set sum_y 0.0
  set pins  0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pins
  }
  if {!$pins} {
    error "macro [$inst getName] has no signal pins"
  }
  set x [expr {$sum_x / $pins}]
  set y [expr {$sum_y / $pins}]
  set box [$inst getBBox]
  set sides [list \
    [list [expr {abs($x - [$box xMin])}] left] \
    [list [expr {abs($x - [$box xMax])}] right] \
    [list [expr {abs($y - [$box yMin])}] bottom] \
    [list [expr {abs($y - [$box yMax])}] top]]
  set side [lindex [lsort -real -index 0 $sides] 0 1]
  switch $side {
    left   { set rect [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] }
    right  { set rect [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] }
    bottom { set rect [list [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] }
    top    { set rect [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]] }
  }
  foreach layer {M2 M3} {
    lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$rect]
  }
  puts [format "M2 and M3 strips at %.3f %.3f %.3f %.3f along the %s side of %s" \
    {*}[lmap value $rect {expr {double($value) / $dbu}}] $side [$inst getName]]
}

detailed_route \
  -output_drc      $flow_dir/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose         1

foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}

check_antennas -report_file $flow_dir/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

check_names [ord::get_db_block]
write_db $flow_dir/route.odb
