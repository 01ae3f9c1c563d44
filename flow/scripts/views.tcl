# ==============================================================================
# views.tcl
# Hand-off views of the final layout at one corner
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set views_dir    $::env(VIEWS_DIR)
set corner       $::env(VIEW_CORNER)
file mkdir $views_dir

# Only this corner's libraries are read. With both loaded, the timing model
# of the fast corner takes the slow corner's clock-to-output delays.
set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${process}_nldm_2*]] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $flow_dir/final.odb
set block  [ord::get_db_block]
set design [$block getName]

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $views_dir/$design.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so the parasitics of both corners
# are the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Both modes are handed over as written, since they take their port budgets
# from the block's own mean clock arrival.
file copy -force $::env(SDC_FILE)       $views_dir/${design}_func.sdc
file copy -force $::env(SHIFT_SDC_FILE) $views_dir/${design}_shift.sdc

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is written from the functional constraints without the input
# driving cell, which write_timing_model would add to every arc. The clock
# source latency belongs to the top.
set model_sdc $flow_dir/model_func.sdc
set source [open $::env(SDC_FILE)]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views_dir/${design}_$corner.lib
