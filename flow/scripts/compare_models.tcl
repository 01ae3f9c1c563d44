# ==============================================================================
# compare_models.tcl
# Timing model figures against the block's own port timing
# ==============================================================================

# The block is timed at one corner with its final parasitics and the
# functional constraints that the model was written from. Every port is then
# given a zero delay on the clk_ddr port's edge and the clock uncertainty is
# removed, which is how write_timing_model measures its arcs, so the figures
# of the two sides count from the same edge.

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set corner       $::env(VIEW_CORNER)

source [file dirname [info script]]/libraries.tcl

set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach library [cell_libraries ${process}] {
  read_liberty $library
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db   $flow_dir/final.odb
read_spef $flow_dir/final.spef

# The functional constraints are read up to their port budgets, because
# OpenSTA can neither replace nor unset a delay given with a reference pin.
# The input driving cell is left out, as for the model.
set compare_sdc $flow_dir/compare_func.sdc
set source [open $::env(SDC_FILE)]
set target [open $compare_sdc w]
foreach line [split [read $source] \n] {
  if {[string match "source */sdc.tcl" $line]} {
    break
  }
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $compare_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [get_clocks clk_ddr]
set_clock_uncertainty 0 [all_clocks]

# ------------------------------------------------------------------------------
# Port delays from the clk_ddr edge
# ------------------------------------------------------------------------------

set data_inputs  [get_ports -filter "direction == input" {hc_* be_* l3_rsp_* dfi_* div_sync}]
set data_outputs [get_ports -filter "direction == output" {hc_* be_* l3_rsp_* dfi_*}]
set_input_delay  0 -clock clk_ddr $data_inputs
set_output_delay 0 -clock clk_ddr $data_outputs

# ------------------------------------------------------------------------------
# Block figures
# ------------------------------------------------------------------------------

# Both sides time a crossing from clk_ddr to a divided clock to the tightest
# pair of edges, 1,250 ps apart.
set period 1250

proc worst {direction ports delay} {
  set paths [find_timing_paths -$direction $ports -path_delay $delay \
               -group_path_count 100000 -endpoint_path_count 1]
  set slacks [lmap path $paths {get_property $path slack}]
  if {![llength $slacks]} {
    return -
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# {interface {setup hold clock_to_output}} of the block as it is timed now
proc block_figures {} {
  global period
  set figures [dict create]
  foreach {interface patterns} {
    hc       hc_*
    be       be_*
    l3_rsp   l3_rsp_*
    dfi      dfi_*
    div_sync div_sync
  } {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set setup -
    set hold  -
    set clock_to_output -
    if {[llength $inputs]} {
      set slack [worst from $inputs max]
      set setup [expr {$slack eq "-" ? "-" : $period - $slack}]
      set slack [worst from $inputs min]
      set hold  [expr {$slack eq "-" ? "-" : -$slack}]
    }
    if {[llength $outputs]} {
      set slack [worst to $outputs max]
      set clock_to_output [expr {$slack eq "-" ? "-" : $period - $slack}]
    }
    dict set figures $interface [list $setup $hold $clock_to_output]
  }
  return $figures
}

# The models carry no derate, so the block is also timed without its own to
# show what part of each difference that is.
set block_derated [block_figures]
unset_timing_derate
set block_plain [block_figures]

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set source [open $::env(FIGURES)]
set model_figures [dict create]
foreach line [split [string trim [read $source]] \n] {
  dict set model_figures [lindex $line 0] [lrange $line 1 3]
}
close $source

set names {hc "HC, north" be "BE, west" l3_rsp "L3 pass-through" dfi "DFI, south" div_sync div_sync}
set failures 0
set target [open $::env(COMPARISON) w]
puts $target [format "%-16s %-16s %8s %8s %10s %14s" interface figure model block difference \
  "without derate"]
dict for {interface figures} $block_derated {
  foreach kind {setup hold clock_to_output} block $figures \
          plain [dict get $block_plain $interface] model [dict get $model_figures $interface] {
    if {$block eq "-" && $model eq "-"} {
      continue
    }
    if {$block eq "-" || $model eq "-"} {
      puts "FAIL compare: $interface $kind only on one side, model $model, block $block"
      incr failures
      continue
    }
    puts $target [format "%-16s %-16s %8.1f %8.1f %10.1f %14.1f" [dict get $names $interface] \
      $kind $model $block [expr {$model - $block}] $plain]
  }
}
close $target
puts "Timing model against the block at $corner (ps)"
puts [exec cat $::env(COMPARISON)]

if {$failures} {
  exit 1
}
