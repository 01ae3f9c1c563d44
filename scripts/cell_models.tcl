# ==============================================================================
# cell_models.tcl
# Simulation models of the kit cells from Liberty
# ==============================================================================

# Only the function matters, so the SS views serve.
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach group {SIMPLE AO OA INVBUF SEQ} {
  foreach threshold {LVT SLVT} {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $threshold SS library, found [llength $found]"
    }
    lappend libraries [lindex $found 0]
  }
}

foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
yosys write_verilog -noattr $::env(CELL_MODELS)

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# read_liberty drops cells whose output comes from a statetable, so every
# integrated clock gate gets a model here: a latch open while CLK is low
# holds ENA or SE, and GCLK is CLK gated by it.
set gates {}
foreach library $libraries {
  if {![string match *SEQ* $library]} {
    continue
  }
  set handle [open $library r]
  set text [read $handle]
  close $handle
  foreach {match cell} [regexp -all -inline {cell \((\w+)\) \{\s*[^\}]*?clock_gating_integrated_cell : latch_posedge_precontrol} $text] {
    lappend gates $cell
  }
}
if {[llength $gates] == 0} {
  error "no integrated clock gate found in the SEQ libraries"
}

set handle [open $::env(CELL_MODELS) a]
foreach cell $gates {
  puts $handle "
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;
  reg    enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule"
}
close $handle
puts "Wrote [llength $libraries] libraries and [llength $gates] clock gate models"
