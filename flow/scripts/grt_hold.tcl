# ==============================================================================
# grt_hold.tcl
# Hold repair at global route, one corner and mode a session
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set mode         $::env(HOLD_MODE)
set corner       $::env(HOLD_CORNER)
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/names.tcl

source [file dirname [info script]]/libraries.tcl

# One corner a session. With both loaded, a divided clock takes the slow
# corner's latency up to its divider gate at the fast corner too.
set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach library [cell_libraries ${process}] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $flow_dir/$::env(HOLD_INPUT)
set block [ord::get_db_block]
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc $::env([dict get {func SDC_FILE shift SHIFT_SDC_FILE} $mode])
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Scan enable and the chain inputs stay free, as in every stage. In shift
# mode scan_mode is freed too: held at 1, it would stop the clock at the
# divider gates in OpenSTA and leave their registers untimed.
unset_case_analysis [get_ports {scan_en scan_in*}]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25

# The global routes come from the guides in the database.
estimate_parasitics -global_routing
puts "Hold in $mode mode at the $corner corner before repair"
report_hold default

# The HB delay cells, which the platform bars with every xp67 cell, serve
# hold repair alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

global_route -start_incremental

# The margin covers the difference between these estimates and extraction
# (see the run records).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement

# The incremental route stops after 20 congestion iterations and leaves what
# overflow remains to the detailed router. In run R22 the shift session at FF
# added 585 delay cells by the west ports, and the route of the 5,217 nets
# that they and the moved cells touched ran 62 minutes in the maze router
# without an end. With the limit it took 4 minutes and left a total overflow
# of 32 tracks, at most 3 in one gcell, on M3 to M7.
global_route -end_incremental -allow_congestion -congestion_iterations 20 \
  -congestion_report_file $flow_dir/reports/congestion_hold_${mode}_$corner.rpt
global_connect

estimate_parasitics -global_routing

# The sessions at FF see setup at FF only, so their delay cells can take
# the setup margin at SS: in run R12 four HB4xp67 of the FF session stood on
# the worst path at SS, which missed by 32.6 ps after extraction and by
# 27.5 ps on these estimates. The func session at SS therefore swaps
# the LVT cells of every path under 20 ps of setup at SS to their SLVT
# twins, the same outline and pins, so no guide changes. The margin covers
# R12's 5.2 ps between estimate and extraction, with the rest for the
# detailed route's detours. The swaps come after the session's hold repair:
# made before it, they leave the estimates marked stale and the repair
# stops (EST-0104, inconsistent parasitics state), also after a new
# estimate or inside the incremental route. A faster cell lowers hold
# slack; the shift session at SS after this one and the eco stage's hold
# session at FF time it again.
if {$mode eq "func" && $corner eq "slow"} {
  source [file dirname [info script]]/slvt_swap.tcl
  puts [format "Setup at SS before swaps: worst %.1f ps" [worst_slack -max]]
  set swaps [swap_to_slvt 20.0]
  puts [format "Setup at SS after swaps: worst %.1f ps, %d cells swapped to SLVT" \
    [worst_slack -max] [dict size $swaps]]
  set out [open $flow_dir/reports/grt_setup_cells.txt w]
  dict for {name master} $swaps {
    puts $out "$name $master"
  }
  close $out
}

estimate_parasitics -global_routing
puts "Hold in $mode mode at the $corner corner after repair"
report_hold default
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
  > $flow_dir/reports/grt_hold_${mode}_$corner.rpt
puts "Instances [llength [$block getInsts]]"

check_names [ord::get_db_block]
write_db $flow_dir/$::env(HOLD_OUTPUT)
