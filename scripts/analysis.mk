# ==============================================================================
# analysis.mk
# Workload power and IR drop maps for the run record
# ==============================================================================

ANALYSIS_DIR := build/analysis
ACTIVITY_DIR := $(ANALYSIS_DIR)/activity
ANALYSIS_OPENROAD := env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                     openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Run under analysis
POWER_DB     ?= build/flow/final.odb
POWER_SPEF   ?= build/flow/final.spef
IR_DIR       ?= build/signoff/skylark_dmc/ir
ABSTRACT_LEF ?= build/views/skylark_dmc.lef
RUN_NAME     ?= r1

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: analysis analysis-power analysis-ir

analysis: analysis-power analysis-ir

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

$(ACTIVITY_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) scripts/activity_window.sv scripts/activity.vlt \
                           $(CHECK_DIR)/cells.v
	@mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MULTITOP --trace-max-array 64 --top-module skylark_dmc_tb -j $(NUM_CORES) -CFLAGS -O1 \
	  -Mdir $(ACTIVITY_DIR)/obj -o bench scripts/activity.vlt $(RTL_FILES) $(CHECK_DIR)/cells.v \
	  $(BENCH_FILES) scripts/activity_window.sv > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || (tail -20 $(ACTIVITY_DIR)/build.log; false)

# The bench stops at the end of the recorded backlog phases, so a failure
# inside them must be caught here.
$(ACTIVITY_DIR)/workload.activity: $(ACTIVITY_DIR)/obj/bench scripts/saif_activity.py
	$< +test=workload +period_ns=1.25 +saif=$(ACTIVITY_DIR)/workload.saif > $(ACTIVITY_DIR)/run.log 2>&1
	! grep '^BENCH FAIL' $(ACTIVITY_DIR)/run.log
	grep '^FIGURE hc_pattern_cycles' $(ACTIVITY_DIR)/run.log
	python3 scripts/saif_activity.py $(ACTIVITY_DIR)/workload.saif $(ACTIVITY_DIR)/run.log skylark_dmc_tb/dut $@

# ------------------------------------------------------------------------------
# Power at SS and TT
# ------------------------------------------------------------------------------

analysis-power: $(ACTIVITY_DIR)/workload.activity
	env POWER_CORNER=slow POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) ACTIVITY_TABLE=$< \
	  REPORT_DIR=$(ANALYSIS_DIR) $(ANALYSIS_OPENROAD) scripts/power_domains.tcl \
	  > $(ANALYSIS_DIR)/power_slow.log 2>&1 || (tail -20 $(ANALYSIS_DIR)/power_slow.log; false)
	env POWER_CORNER=typical POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) ACTIVITY_TABLE=$< \
	  REPORT_DIR=$(ANALYSIS_DIR) $(ANALYSIS_OPENROAD) scripts/power_domains.tcl \
	  > $(ANALYSIS_DIR)/power_typical.log 2>&1 || (tail -20 $(ANALYSIS_DIR)/power_typical.log; false)
	grep -h '^POWER' $(ANALYSIS_DIR)/power_slow.log $(ANALYSIS_DIR)/power_typical.log

# ------------------------------------------------------------------------------
# IR drop maps of the sign-off run
# ------------------------------------------------------------------------------

# The sign-off solver writes one voltage per rail node at 0.7 V.
analysis-ir:
	@mkdir -p $(ANALYSIS_DIR)
	env RAIL=VDD SUPPLY=0.7 NOMINAL=0.7 SCALE_MV=14 VOLTAGE=$(IR_DIR)/VDD.voltage.csv LEF=$(ABSTRACT_LEF) \
	  PNG=runs/ir_vdd_$(RUN_NAME).png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/ir_picture.py \
	  2>&1 | tee $(ANALYSIS_DIR)/ir_vdd.log
	env RAIL=VSS SUPPLY=0 NOMINAL=0.7 SCALE_MV=14 VOLTAGE=$(IR_DIR)/VSS.voltage.csv LEF=$(ABSTRACT_LEF) \
	  PNG=runs/ir_vss_$(RUN_NAME).png QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/ir_picture.py \
	  2>&1 | tee $(ANALYSIS_DIR)/ir_vss.log
