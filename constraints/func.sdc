# ==============================================================================
# func.sdc
# Functional mode timing constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_ddr -period 1250 [get_ports clk_ddr]

# The clk_cpu divider gate passes every second high phase of clk_ddr
create_generated_clock -name clk_cpu -source [get_ports clk_ddr] -edges {1 2 5} \
    [get_pins u_clkgen.u_cpu_gate.u_cell/GCLK]

# The clk_io divider gate passes every fourth high phase of clk_ddr
create_generated_clock -name clk_io -source [get_ports clk_ddr] -edges {1 2 9} \
    [get_pins u_clkgen.u_io_gate.u_cell/GCLK]

set_clock_uncertainty -setup 40  [get_clocks clk_ddr]
set_clock_uncertainty -setup 75  [get_clocks clk_cpu]
set_clock_uncertainty -setup 150 [get_clocks clk_io]
set_clock_uncertainty -hold  8   [get_clocks {clk_ddr clk_cpu clk_io}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan controls and chain inputs are held low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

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

# HC port, north
set cpu_arrival [at_mean_arrival clk_cpu]
set hc_inputs   [get_ports -filter "direction == input" hc_*]
set hc_outputs  [get_ports -filter "direction == output" hc_*]
set_input_delay  {*}$cpu_arrival -max 1250 $hc_inputs
set_input_delay  {*}$cpu_arrival -min 0    $hc_inputs
set_output_delay {*}$cpu_arrival -max 1250 $hc_outputs
set_output_delay {*}$cpu_arrival -min 0    $hc_outputs

# L3 response bus, west to east
set_input_delay  {*}$cpu_arrival -max 1100 [get_ports l3_rsp_in*]
set_input_delay  {*}$cpu_arrival -min 0    [get_ports l3_rsp_in*]
set_output_delay {*}$cpu_arrival -max 1300 [get_ports l3_rsp_out*]
set_output_delay {*}$cpu_arrival -min 0    [get_ports l3_rsp_out*]

# BE port, west
set io_arrival [at_mean_arrival clk_io]
set be_inputs  [get_ports -filter "direction == input" be_*]
set be_outputs [get_ports -filter "direction == output" be_*]
set_input_delay  {*}$io_arrival -max 2000 $be_inputs
set_input_delay  {*}$io_arrival -min 0    $be_inputs
set_output_delay {*}$io_arrival -max 2250 $be_outputs
set_output_delay {*}$io_arrival -min 0    $be_outputs

# DFI, south
set ddr_arrival [at_mean_arrival clk_ddr]
set dfi_inputs  [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay  {*}$ddr_arrival -max 550 $dfi_inputs
set_input_delay  {*}$ddr_arrival -min 0   $dfi_inputs
set_output_delay {*}$ddr_arrival -max 450 $dfi_outputs
set_output_delay {*}$ddr_arrival -min 0   $dfi_outputs

# Divider sync pulse, half a clk_ddr period outside
set_input_delay {*}$ddr_arrival -max 625 [get_ports div_sync]
set_input_delay {*}$ddr_arrival -min 0   [get_ports div_sync]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# The resets are asynchronous and meet only the synchronizers' first stages.
# Their release is bounded to one clk_ddr period, and removal is left to the
# two-stage synchronizers.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {ddr_rst_n cpu_rst_n io_rst_n}]
set_false_path -hold -from [get_ports {ddr_rst_n cpu_rst_n io_rst_n}]
