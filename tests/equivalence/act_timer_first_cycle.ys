# ==============================================================================
# act_timer_first_cycle.ys
# No bank 6 activate timer load in the first cycle
# ==============================================================================

# The induction of act_timer_equiv.ys holds from the second cycle on, since
# the cycle counts of cfg_regs are at least one only after the first edge.
read_slang --top act_timer_unit rtl/cfg_regs.sv rtl/cycle_timer.sv rtl/cmd_issue.sv \
  tests/equivalence/act_timer_unit.sv
proc
flatten
opt_clean
sat -verify -set-init-zero -seq 1 -prove u_cmd_issue.g_bank[6].act_load 0 act_timer_unit
