# ==============================================================================
# skylark_dmc.limits.toml
# Sign-off limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_64x256   = 4.0
macro_mw.fakeregfile_64x64 = 1.2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_ddr"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "clk_cpu"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "clk_io"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# HC port, north
[[timing.port]]
name      = "hc_*"
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# BE port, west
[[timing.port]]
name      = "be_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.25]

# DFI, south
[[timing.port]]
name      = "dfi_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.45]

# L3 to I/O hub response bus, west to east
[[timing.port]]
name      = "l3_rsp_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.3]

# ------------------------------------------------------------------------------
# HC bandwidth and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_hc_pattern_cycles"
max    = 24

[[goal]]
figure = "bench_hc_idle_act_cycles"
max    = 8

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die of the frozen RTL at 52% starting utilization, 1.2:1, within 2%
[[goal]]
figure = "die_area_um2"
min    = 40660
max    = 42320
