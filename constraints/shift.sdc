# ==============================================================================
# shift.sdc
# Scan shift mode timing constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift selects scan_clk for every tree and the scan input of every flip-flop
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM and register file models have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# Each neighbour buffers its boundary nets with a BUFx4 within 10 um of the
# edge. An output sees that 0.53 fF pin and 10 um of wire at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 2.3 [all_outputs]

# Output transition target of the interface specification, section 11
set_max_transition 200 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Scan chains, 40% of the period outside on each side
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 4000 [get_ports scan_in*]
set_input_delay  {*}$scan_arrival -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0    [get_ports scan_out*]

# The tester drives and strobes the functional ports on scan_clk too, since
# every register keeps toggling them while the chains shift.
set functional_inputs  [get_ports {hc_* be_* dfi_* l3_rsp_* div_sync} -filter "direction == input"]
set functional_outputs [get_ports {hc_* be_* dfi_* l3_rsp_*} -filter "direction == output"]
set_input_delay  {*}$scan_arrival -max 4000 $functional_inputs
set_input_delay  {*}$scan_arrival -min 0    $functional_inputs
set_output_delay {*}$scan_arrival -max 4000 $functional_outputs
set_output_delay {*}$scan_arrival -min 0    $functional_outputs
