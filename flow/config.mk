# ==============================================================================
# config.mk
# ORFS synthesis settings of skylark_dmc
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM    = asap7
export DESIGN_NAME = skylark_dmc
export WORK_HOME   = $(PROJECT_DIR)/build/flow/orfs

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
                         $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT comes first, so flip-flops, ties and clock cells are LVT. SLVT is kept
# for timing repair after placement, so synthesis may not use it.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# DFFHQx4 has no scan twin, so every flip-flop is mapped to DFFHQN for the
# scan step to swap. The platform overwrites this list unless it is forced.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flat, so that register names keep the full instance path. The stock adder
# map (FAx1, HAxp5) and Yosys's generic ABC pass both cost delay at 800 MHz.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE     :=
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
