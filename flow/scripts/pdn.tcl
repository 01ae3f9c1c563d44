# ==============================================================================
# pdn.tcl
# Power grid from the M1 rails to the M9 mesh
# ==============================================================================

set flow_dir $::env(FLOW_DIR)

source [file dirname [info script]]/names.tcl

read_db $flow_dir/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Signals route up to M7, so the straps there stay sparse. M8 and M9 carry
# power alone, and the block is fed over its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

#              layer  width  spacing  pitch  offset
foreach {layer width spacing pitch offset} {
               M5     0.120  0.072    5.40   0.300
               M6     0.288  0.096    5.40   0.513
               M7     0.544  0.320    10.80  1.000
               M8     1.600  1.600    21.60  3.000
               M9     1.600  1.600    21.60  3.000
} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The default via arrays above M6 break the cut spacing of V6 (45 nm) and
# the merged GDS at V8, so those two connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAM and register file supplies are horizontal M4 pins across the whole
# macro. M5 straps over each macro pick them up and meet the core's M6.
# The core's M5 straps stop 1.5 um from a macro. At 2.0 um they stopped just
# short of the first row above the macros, whose VDD rail then had vias only
# every 43.2 um, and R20's worst VDD drop (14.0 mV) lay on it.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram7_64x256 fakeregfile_64x64} -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the grid analysis stops
# without it. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

check_names [ord::get_db_block]
write_db $flow_dir/pdn.odb
