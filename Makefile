# ==============================================================================
# Makefile
# Build and check targets of skylark_dmc
# ==============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4

# 1 routes the clock trunk nets with double width and spacing (run R24)
CLOCK_TRUNK_RULE ?= 0

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

FLOW_DIR      := build/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
ORFS_RESULTS  := $(FLOW_DIR)/orfs/results/asap7/skylark_dmc/base
SCRIPTS       := flow/scripts

RTL_FILES     := $(sort $(wildcard rtl/*.sv))
FUNC_SDC      := constraints/func.sdc
SHIFT_SDC     := constraints/shift.sdc

PLACE_DENSITY := 0.55
SIGNAL_LAYERS := MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4

ORFS     := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
            NUM_CORES=$(NUM_CORES)
OPENROAD := env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(FUNC_SDC) \
            SHIFT_SDC_FILE=$(SHIFT_SDC) PLACE_DENSITY=$(PLACE_DENSITY) $(SIGNAL_LAYERS) \
            CLOCK_TRUNK_RULE=$(CLOCK_TRUNK_RULE) \
            QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# A stage's stamp is rewritten only when the content of its inputs changes,
# so a file that is touched but unchanged reruns nothing.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: FORCE synth floorplan pdn scan place check-floorplan check-floorplan-quick \
        check-floorplan-fault check-names-fault flow-ci clean-flow

synth:     $(FLOW_DIR)/synth.odb
floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
scan:      $(FLOW_DIR)/scan.odb
place:     $(FLOW_DIR)/place.odb

# Synthesis
$(FLOW_DIR)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) flow/config.mk FORCE
	$(content_stamp)

$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(ORFS) clean_synth
	$(ORFS) synth 2>&1 | tee $(FLOW_DIR)/logs/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(FLOW_DIR)/orfs/reports/asap7/skylark_dmc/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan
$(FLOW_DIR)/floorplan.inputs: $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/names.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/synth.odb $(FLOW_DIR)/floorplan.inputs
	$(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/floorplan.log
	env CHECK_DB=$@ SYNTH_DB=$< CHECK_SCAN=0 $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_floorplan.log

# Power grid
$(FLOW_DIR)/pdn.inputs: $(SCRIPTS)/pdn.tcl $(SCRIPTS)/names.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.inputs
	$(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(FLOW_DIR)/logs/pdn.log

# Scan
$(FLOW_DIR)/scan.inputs: $(SCRIPTS)/scan.tcl $(SCRIPTS)/chains.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/scan.inputs
	$(OPENROAD) $(SCRIPTS)/scan.tcl 2>&1 | tee $(FLOW_DIR)/logs/scan.log

# Placement
$(FLOW_DIR)/place.inputs: $(SCRIPTS)/place.tcl $(SCRIPTS)/chains.tcl $(SCRIPTS)/load.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/place.inputs
	$(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/place.log

# CI's placement: no timing, no repair
$(FLOW_DIR)/place_quick.odb: $(FLOW_DIR)/scan.odb $(FLOW_DIR)/place.inputs
	env PLACE_QUICK=1 $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/place_quick.log

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_DIR)/place.odb
	env CHECK_DB=$< SYNTH_DB=$(FLOW_DIR)/synth.odb CHECK_SCAN=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log

check-floorplan-quick: $(FLOW_DIR)/place_quick.odb
	env CHECK_DB=$< SYNTH_DB=$(FLOW_DIR)/synth.odb CHECK_SCAN=1 $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_quick.log

# The check must fail on a placed database with planted faults.
check-floorplan-fault: $(FLOW_DIR)/place.odb
	env CHECK_DB=$< FAULT_DB=$(FLOW_DIR)/fault.odb $(OPENROAD) tests/cases/check_floorplan_faults.tcl
	! env CHECK_DB=$(FLOW_DIR)/fault.odb SYNTH_DB=$(FLOW_DIR)/synth.odb CHECK_SCAN=1 \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/check_floorplan_fault.log

# The name check of the flow stages must stop on a net named as its buffer.
check-names-fault:
	@mkdir -p $(FLOW_DIR)/logs
	env FAULT_DIR=$(FLOW_DIR)/names_fault $(OPENROAD) tests/cases/names_fault.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/names_fault.log
	grep -q '^check_names stops on the planted fault: ' $(FLOW_DIR)/logs/names_fault.log
	! grep -q '^FAIL names' $(FLOW_DIR)/logs/names_fault.log

flow-ci: check-floorplan-quick check-names-fault

clean-flow:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Back end, own checks and protocol models
# ------------------------------------------------------------------------------

include flow/backend.mk
include scripts/checks.mk
include scripts/analysis.mk
-include model/model.mk

# ------------------------------------------------------------------------------
# Tests and sign-off
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/skylark_dmc.toml

.PHONY: test test-function test-early signoff

# The test command of CI: the function checks, and beside them the flow
# through a placement without timing, its floorplan check and the early
# sign-off run on it. Run with -j2, each side takes its own threads.
FUNCTION_CORES ?= $(NUM_CORES)

test: test-function flow-ci test-early

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/function -j $(FUNCTION_CORES)

test-early: $(FLOW_DIR)/place_quick.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place_quick.odb \
	  --out build/signoff/early -j $(NUM_CORES)

# The whole sign-off from a clean checkout, with the hand-off views and the
# project's own checks. Once the final database is written, the sign-off run
# goes beside the views and the checks, which follow each other on
# SIDE_CORES threads; the sign-off run takes the other threads.
SIDE_CORES    := 4
SIGNOFF_CORES := $(shell n=$$(( $(NUM_CORES) - $(SIDE_CORES) )); [ $$n -ge 2 ] && echo $$n || echo 2)

.PHONY: signoff signoff-run signoff-side

signoff: finish
	$(MAKE) -j2 signoff-run signoff-side

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

signoff-side:
	$(MAKE) views NUM_CORES=$(SIDE_CORES)
	$(MAKE) -k checks NUM_CORES=$(SIDE_CORES)
