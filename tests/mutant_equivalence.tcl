# ==============================================================================
# mutant_equivalence.tcl
# Equivalence of a mutated RTL copy with the design
# ==============================================================================

# Only the units named in SCOPE_FILES are compared. They must run on clk_ddr
# alone and hold no clock gate, because the SAT model gives every flip-flop
# one clock. The rest of the design is identical and sees them only at the
# ports of the extracted module, so their equivalence covers the block.

set steps      $::env(PROOF_STEPS)
set reset_wire $::env(RESET_WIRE)
set reset_on   $::env(RESET_VALUE)

proc load_scope {side rtl_dir} {
  yosys design -reset
  yosys read_verilog -sv -lib sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv
  yosys read_verilog -lib $::env(CELL_MODELS)
  yosys read_slang --top skylark_dmc --ignore-timing --ignore-assertions {*}[lsort [glob $rtl_dir/*.sv]]
  yosys proc
  yosys memory_map

  set pattern {}
  foreach file $::env(SCOPE_FILES) {
    lappend pattern skylark_dmc/a:src=*/$file:*
    if {[llength $pattern] > 1} {
      lappend pattern %u
    }
  }
  yosys select -set scope {*}$pattern skylark_dmc/t:* %i
  yosys setattr -set submod "\"scope\"" @scope
  yosys submod skylark_dmc
  yosys hierarchy -top skylark_dmc_scope
  yosys flatten
  yosys opt_clean
  yosys rename skylark_dmc_scope $side
  yosys design -stash $side
}

load_scope gold $::env(GOLD_RTL)
load_scope gate $::env(GATE_RTL)
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys stat

# ------------------------------------------------------------------------------
# Base case
# ------------------------------------------------------------------------------

# From the all-zero state with the clk_ddr reset high in the first cycle,
# every signal matched by name agrees from the second cycle on. The first
# cycle is skipped because a mutant may differ there in wires that only the
# reset flip-flops read.
yosys equiv_make -make_assert gold gate base
yosys sat -verify -prove-asserts -set-init-zero -seq [expr {$steps + 2}] -prove-skip 1 \
  -set-at 1 $reset_wire $reset_on base

# ------------------------------------------------------------------------------
# Induction step
# ------------------------------------------------------------------------------

# Signals that agree for PROOF_STEPS cycles agree in the next one, from any state.
yosys equiv_make gold gate equiv
yosys equiv_simple -seq $steps equiv
yosys equiv_induct -seq $steps equiv
yosys equiv_status -assert equiv
