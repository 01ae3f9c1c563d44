# ==============================================================================
# load.tcl
# Corners and libraries of the timed flow stages
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)

# Output-port timing groups in the SIMPLE libraries, and the one SRAM view
# read again for the second corner, are both harmless.
suppress_message STA 1212
suppress_message STA 1140

source [file dirname [info script]]/libraries.tcl

# Both corners stay loaded, so repair sees setup at SS and hold at FF. The
# SRAM models have one typical view, read into both.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach library [cell_libraries ${process}] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_64x256.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}
