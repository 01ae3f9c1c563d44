# ==============================================================================
# act_timer_equiv.ys
# Bank 6 activate timer mutant against the design
# ==============================================================================

# Design
read_slang --top act_timer_unit rtl/cfg_regs.sv rtl/cycle_timer.sv rtl/cmd_issue.sv \
  tests/equivalence/act_timer_unit.sv
proc
flatten
opt_clean
rename act_timer_unit gold
design -stash gold

# Mutant, patched into a copy of the RTL by the check
read_slang --top act_timer_unit build/checks/equivalence/rtl/cfg_regs.sv \
  build/checks/equivalence/rtl/cycle_timer.sv build/checks/equivalence/rtl/cmd_issue.sv \
  tests/equivalence/act_timer_unit.sv
proc
flatten
opt_clean
rename act_timer_unit gate
design -stash gate

# Equivalence
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
