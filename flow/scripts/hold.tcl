# ==============================================================================
# hold.tcl
# Hold repair of one mode at the fast corner alone
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set mode         $::env(HOLD_MODE)
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/names.tcl

source [file dirname [info script]]/libraries.tcl

# Only the fast corner is loaded. With both, a divided clock takes the slow
# corner's latency up to its divider gate, and repair would chase misses
# that are not there and pass some that are.
suppress_message STA 1212
foreach library [cell_libraries FF] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# Each mode reads the database that the one before it wrote.
set stages {
  func   {cts_setup.odb  cts_func.odb  SDC_FILE}
  shift  {cts_func.odb   cts.odb       SHIFT_SDC_FILE}
}
lassign [dict get $stages $mode] input output constraints
read_db $flow_dir/$input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env($constraints)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Scan enable and the chain inputs stay free, so that every shift path from
# a QN to the next SI keeps its hold check. In shift mode scan_mode is freed
# too: held at 1, it would stop the clock at the divider gates in OpenSTA
# and leave their registers untimed.
unset_case_analysis [get_ports {scan_en scan_in*}]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}

# The platform bars every xp67 cell, the HB delay cells among them. Hold
# repair takes them back, since one HB4 does the work of four buffers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
estimate_parasitics -placement

puts "Hold in $mode mode before repair"
report_hold default

repair_timing -hold -hold_margin 10 -verbose

detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

puts "Hold in $mode mode after repair"
report_hold default
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
  > $flow_dir/reports/hold_$mode.rpt
puts "Instances [llength [$block getInsts]]"

check_names [ord::get_db_block]
write_db $flow_dir/$output
