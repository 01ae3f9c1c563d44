# ==============================================================================
# finish.tcl
# Fill cells, final database, DEF, GDS and extracted timing
# ==============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/names.tcl
source [file dirname [info script]]/clocks.tcl

read_db $flow_dir/eco.odb
set block [ord::get_db_block]
file mkdir $flow_dir/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decap cells placed over finished wiring can break the
# spacing to the M1 wires above them. Each gap takes the threshold flavour
# of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

check_names [ord::get_db_block]
write_db  $flow_dir/final.odb
write_def $flow_dir/final.def

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The layer map comes with the platform's KLayout technology, whose LEF paths
# count from the DEF's folder, so the run-time copy is written next to it.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $platform_dir/lef/fakeram7_64x256.lef \
                    $platform_dir/lef/fakeregfile_64x64.lef]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template      $platform_dir/KLayout/asap7.lyt \
  --output        $flow_dir/klayout.lyt \
  --reference-dir $flow_dir \
  --lef-files     {*}$lef_files

# The SRAM and register file views have no layout, so their cells stay empty
# in the GDS. Every other cell must find its layout there.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
set gds_files [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
exec klayout -zz \
  -rd design_name=[$block getName] \
  -rd in_def=$flow_dir/final.def \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=$flow_dir/final.gds \
  -rd tech_file=$flow_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef -corner slow $flow_dir/final.spef
read_spef -corner fast $flow_dir/final.spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# With both corners loaded, hold of the paths between clk_ddr and the divided
# clocks reads wrong at the fast corner. Sign-off judges it one corner at a
# time.
puts "Timing of the extracted layout"
report_setup_by_clock slow
report_hold fast
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_min_period
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
  > $flow_dir/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} \
  > $flow_dir/reports/final_hold.rpt
report_design_area
report_cell_usage -file $flow_dir/reports/final_cells.rpt
puts "Instances [llength [$block getInsts]]"
