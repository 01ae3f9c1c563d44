# ==============================================================================
# skylark_dmc.toml
# Sign-off configuration of the flat block
# ==============================================================================

include  = "signoff/skylark_dmc.limits.toml"
design   = "design.json"
patience = 6

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after synthesis; scan_out is tied low in the RTL"

# ------------------------------------------------------------------------------
# Constant outputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["dfi_act_n_p1"]
reason = "activates are issued on phase p0 only, and p1 carries column commands"

[[allow]]
what   = "constant_output"
names  = ["dfi_address_p0[16]"]
reason = "RAS_n is low for every p0 command, and an activate's A16 is a row bit that the 8 Gb x8 device does not have"

[[allow]]
what   = "constant_output"
names  = ["dfi_address_p1[15]", "dfi_address_p1[13]", "dfi_address_p1[11]"]
reason = "CAS_n is low for both column commands, and A13 and A11 carry no column bit of the x8 device"

[[allow]]
what   = "constant_output"
names  = ["dfi_address_p1[2]", "dfi_address_p1[1]", "dfi_address_p1[0]"]
reason = "every BL8 burst starts on a 64-byte line, so column bits C2 to C0 are zero"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["ddr_rst_n", "cpu_rst_n", "io_rst_n"]
modes  = ["func"]
reason = "each domain reset is asserted asynchronously and released through its own two-stage synchronizer"

# ------------------------------------------------------------------------------
# Port drivers, loads and the ports the locked budgets leave out
# ------------------------------------------------------------------------------

# Every port is driven and loaded as the specification derives: a BUFx4 of
# the neighbouring block and 2.3 fF of pin and 10 um of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2.3

# The chip's divider sync pulse comes from a register on the clk_ddr root.
[[timing.port]]
name     = "div_sync"
modes    = ["func"]
input_ns = [0.0, 0.625]

# In shift mode every port is timed against scan_clk with 4 ns each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
