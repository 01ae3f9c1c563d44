# ==============================================================================
# checks.mk
# Project checks beside the sign-off command
# ==============================================================================

CHECK_DIR      := build/checks
CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD := env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CHECK_PLATFORM) \
                  openroad -no_init -no_splash -threads 3 -exit

# Databases and parasitics under judgement
ROUTED_DB   ?= build/flow/final.odb
SLOW_SPEF   ?= build/flow/final.spef
FAST_SPEF   ?= build/flow/final.spef
SCAN_DB     ?= $(ROUTED_DB)
CHAIN_LIST  ?= build/flow/scan_chains_place.txt
CHECK_RTL   ?= rtl

CHECK_TIMEOUT := timeout 1800

.PHONY: checks checks-faults checks-pending \
        check-clock-figures check-clock-figures-fault \
        check-port-slew check-port-slew-fault \
        check-vt-share check-vt-share-fault \
        check-scan-shift check-scan-shift-fault \
        check-four-state check-four-state-fault \
        check-mutant-equivalence check-mutant-equivalence-fault

# The planted scan fault runs with the checks, so that every sign-off run
# sees the shift check fail on a fault in its own final database.
checks: check-floorplan check-clock-figures check-port-slew check-vt-share check-scan-shift \
        check-scan-shift-fault check-four-state check-mutant-equivalence

checks-faults: check-floorplan-fault check-clock-figures-fault check-port-slew-fault \
               check-vt-share-fault check-scan-shift-fault check-four-state-fault \
               check-mutant-equivalence-fault read-views-fault

# ------------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------------

# Both corners run before the verdict, so that each reports its misses.
check-clock-figures:
	@mkdir -p $(CHECK_DIR)
	status=0; \
	$(CHECK_TIMEOUT) env CLOCK_DB=$(ROUTED_DB) CLOCK_SPEF=$(SLOW_SPEF) CLOCK_CORNER=slow \
	  $(CHECK_OPENROAD) scripts/clock_figures.tcl 2>&1 | tee $(CHECK_DIR)/clock_figures_slow.log || status=1; \
	$(CHECK_TIMEOUT) env CLOCK_DB=$(ROUTED_DB) CLOCK_SPEF=$(FAST_SPEF) CLOCK_CORNER=fast \
	  $(CHECK_OPENROAD) scripts/clock_figures.tcl 2>&1 | tee $(CHECK_DIR)/clock_figures_fast.log || status=1; \
	exit $$status

# Four delay cells ahead of one clk_ddr flip-flop must fail the skew limit.
check-clock-figures-fault:
	@mkdir -p $(CHECK_DIR)
	env CHECK_DB=$(ROUTED_DB) FAULT_DB=$(CHECK_DIR)/clock_fault.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_figures_fault.tcl
	! $(CHECK_TIMEOUT) env CLOCK_DB=$(CHECK_DIR)/clock_fault.odb CLOCK_SPEF=$(FAST_SPEF) CLOCK_CORNER=fast \
	  $(CHECK_OPENROAD) scripts/clock_figures.tcl 2>&1 | tee $(CHECK_DIR)/clock_figures_fault.log
	grep -q '^PENDING clock_skew_clk_ddr_fast ' $(CHECK_DIR)/clock_figures_fault.log

# ------------------------------------------------------------------------------
# Output port slew
# ------------------------------------------------------------------------------

check-port-slew:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_TIMEOUT) env PORT_DB=$(ROUTED_DB) PORT_SPEF=$(SLOW_SPEF) \
	  $(CHECK_OPENROAD) scripts/port_slew.tcl 2>&1 | tee $(CHECK_DIR)/port_slew.log

# The buffer of hc_req_ready moved across the core must fail the target. Its
# wire is no longer in the extraction, so the slews are estimated.
check-port-slew-fault:
	@mkdir -p $(CHECK_DIR)
	env CHECK_DB=$(ROUTED_DB) FAULT_DB=$(CHECK_DIR)/port_fault.odb \
	  $(CHECK_OPENROAD) tests/cases/port_slew_fault.tcl
	! $(CHECK_TIMEOUT) env PORT_DB=$(CHECK_DIR)/port_fault.odb PORT_SPEF=placement \
	  $(CHECK_OPENROAD) scripts/port_slew.tcl 2>&1 | tee $(CHECK_DIR)/port_slew_fault.log
	grep -q '^hc_req_ready ' $(CHECK_DIR)/port_slew_fault.log

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------

check-vt-share:
	@mkdir -p $(CHECK_DIR)
	env VT_DB=$(ROUTED_DB) $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECK_DIR)/vt_share.log

check-vt-share-fault:
	@mkdir -p $(CHECK_DIR)
	env CHECK_DB=$(ROUTED_DB) FAULT_DB=$(CHECK_DIR)/vt_fault.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_share_fault.tcl
	! env VT_DB=$(CHECK_DIR)/vt_fault.odb $(CHECK_OPENROAD) scripts/vt_share.tcl 2>&1 \
	  | tee $(CHECK_DIR)/vt_share_fault.log
	grep -q '^PENDING slvt_share ' $(CHECK_DIR)/vt_share_fault.log

# ------------------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------------------

$(CHECK_DIR)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	env PLATFORM_DIR=$(CHECK_PLATFORM) CELL_MODELS=$@ yosys -q -c $<

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# scan_build DB,FOLDER: netlist and traced chains of DB, and the shift testbench.
# The chains are traced in DB itself, through the cells that the stages after
# placement add on their links, and must keep the placement stage's order.
define scan_build
	@mkdir -p $(2)
	env SCAN_DB=$(1) CHAIN_LIST=$(CHAIN_LIST) OUT_DIR=$(2) \
	  $(CHECK_OPENROAD) scripts/scan_netlist.tcl 2>&1 | tee $(2)/netlist.log
	rm -rf $(2)/obj
	$(CHECK_TIMEOUT) verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-MULTIDRIVEN --top-module scan_shift_tb -Mdir $(2)/obj -CFLAGS -O1 \
	  scripts/scan_shift_tb.sv $(2)/netlist.v $(CHECK_DIR)/cells.v \
	  sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv > $(2)/build.log 2>&1 \
	  || (tail -20 $(2)/build.log; false)
endef

check-scan-shift: $(CHECK_DIR)/cells.v
	$(call scan_build,$(SCAN_DB),$(CHECK_DIR)/scan)
	$(CHECK_TIMEOUT) $(CHECK_DIR)/scan/obj/Vscan_shift_tb +chains=$(CHECK_DIR)/scan/chains.txt \
	  2>&1 | tee $(CHECK_DIR)/scan/shift.log

# One flip-flop of chain 5 with its scan enable tied low must fail the shift.
check-scan-shift-fault: $(CHECK_DIR)/cells.v
	@mkdir -p $(CHECK_DIR)
	env SCAN_DB=$(SCAN_DB) CHAIN_LIST=$(CHAIN_LIST) FAULT_DB=$(CHECK_DIR)/scan_fault.odb \
	  $(CHECK_OPENROAD) tests/cases/scan_shift_fault.tcl
	$(call scan_build,$(CHECK_DIR)/scan_fault.odb,$(CHECK_DIR)/scan_fault)
	! $(CHECK_TIMEOUT) $(CHECK_DIR)/scan_fault/obj/Vscan_shift_tb +chains=$(CHECK_DIR)/scan_fault/chains.txt \
	  2>&1 | tee $(CHECK_DIR)/scan_fault/shift.log
	grep -q '^FAIL chain  5 ' $(CHECK_DIR)/scan_fault/shift.log

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# four_state RTL_FOLDER,FOLDER: compile the RTL with the testbench in FOLDER
define four_state_build
	@mkdir -p $(2)
	iverilog -g2012 -s four_state_tb -o $(2)/four_state.vvp scripts/four_state_tb.sv \
	  $(1)/*.sv sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv \
	  $(CHECK_DIR)/cells.v > $(2)/build.log 2>&1 || (grep -v 'sorry: constant selects' $(2)/build.log; false)
endef

check-four-state: $(CHECK_DIR)/cells.v
	$(call four_state_build,$(CHECK_RTL),$(CHECK_DIR)/four_state)
	$(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/four_state/four_state.vvp 2>&1 | tee $(CHECK_DIR)/four_state/run.log

# The phase error status without its reset must stay unknown.
check-four-state-fault: $(CHECK_DIR)/cells.v
	rm -rf $(CHECK_DIR)/four_state_fault
	mkdir -p $(CHECK_DIR)/four_state_fault/copy/rtl
	cp $(CHECK_RTL)/*.sv $(CHECK_DIR)/four_state_fault/copy/rtl/
	patch -p1 -d $(CHECK_DIR)/four_state_fault/copy < tests/cases/four_state_fault.patch
	$(call four_state_build,$(CHECK_DIR)/four_state_fault/copy/rtl,$(CHECK_DIR)/four_state_fault)
	! $(CHECK_TIMEOUT) vvp -n $(CHECK_DIR)/four_state_fault/four_state.vvp 2>&1 \
	  | tee $(CHECK_DIR)/four_state_fault/run.log
	grep -q '^UNKNOWN dfi_status_phase_error ' $(CHECK_DIR)/four_state_fault/run.log

# ------------------------------------------------------------------------------
# Mutant equivalence
# ------------------------------------------------------------------------------

# The mutant that keeps a zero cycle count in the bank 6 activate timer is
# compared with the design, with the configuration registers in scope.
EQUIVALENCE_DIR := $(CHECK_DIR)/equivalence

define mutant_copy
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/rtl
	cp rtl/*.sv $(EQUIVALENCE_DIR)/rtl/
	patch -p1 -d $(EQUIVALENCE_DIR)/rtl < tests/equivalence/act_timer_mutant.patch
endef

check-mutant-equivalence:
	$(mutant_copy)
	$(CHECK_TIMEOUT) yosys -q -l $(EQUIVALENCE_DIR)/act_timer_equiv.log tests/equivalence/act_timer_equiv.ys
	$(CHECK_TIMEOUT) yosys -q -l $(EQUIVALENCE_DIR)/act_timer_first_cycle.log \
	  tests/equivalence/act_timer_first_cycle.ys

# Without the configuration registers the timer can be loaded with zero.
check-mutant-equivalence-fault:
	$(mutant_copy)
	! $(CHECK_TIMEOUT) yosys -q -l $(EQUIVALENCE_DIR)/act_timer_control.log \
	  tests/equivalence/act_timer_control.ys
	grep -q 'unproven .equiv cells' $(EQUIVALENCE_DIR)/act_timer_control.log

# ------------------------------------------------------------------------------
# Pending rows
# ------------------------------------------------------------------------------

# Runs every check and writes a row for each miss in the form of
# signoff/pending, from its PENDING lines, else its FAIL lines. A check that
# stops without either gets a row too.
CHECK_KEYS := check-floorplan:floorplan check-clock-figures:clock_figures check-port-slew:port_slew \
              check-vt-share:slvt_share check-scan-shift:scan_shift check-four-state:four_state

checks-pending:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/pending
	@for entry in $(CHECK_KEYS); do \
	  target=$${entry%%:*}; key=$${entry##*:}; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target > $(CHECK_DIR)/$$target.out 2>&1; then continue; fi; \
	  rows=$$(sed -n 's/^PENDING //p' $(CHECK_DIR)/$$target.out); \
	  [ -n "$$rows" ] || rows=$$(sed -n "s/^FAIL /$$key  /p" $(CHECK_DIR)/$$target.out); \
	  [ -n "$$rows" ] || rows="$$key  did not run to a verdict, see $(CHECK_DIR)/$$target.out"; \
	  echo "$$rows"; \
	done > $(CHECK_DIR)/pending
	@cat $(CHECK_DIR)/pending
