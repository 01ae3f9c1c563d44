# ==============================================================================
# act_timer_control.ys
# The same comparison without the configuration registers
# ==============================================================================

# With the cycle counts free inputs, the timer can be loaded with zero, so
# this comparison must leave the timer's target unproven.
read_slang --top cmd_issue rtl/cycle_timer.sv rtl/cmd_issue.sv
proc
flatten
opt_clean
rename cmd_issue gold
design -stash gold

read_slang --top cmd_issue build/checks/equivalence/rtl/cycle_timer.sv \
  build/checks/equivalence/rtl/cmd_issue.sv
proc
flatten
opt_clean
rename cmd_issue gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
