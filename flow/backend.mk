# ==============================================================================
# backend.mk
# Clock tree, routing, finishing and hand-off view targets
# ==============================================================================

VIEWS_DIR := build/views
READ_DIR  := $(FLOW_DIR)/read_views
STA       := sta -no_init -no_splash -exit

.PHONY: cts grt grt-hold route eco finish views read-views-fault

cts:      $(FLOW_DIR)/cts.odb
grt:      $(FLOW_DIR)/grt.odb
grt-hold: $(FLOW_DIR)/grt_hold.odb
route:    $(FLOW_DIR)/route.odb
eco:      $(FLOW_DIR)/eco.odb
finish:   $(FLOW_DIR)/final.odb
views:    $(READ_DIR)/views.read

# Clock tree and setup repair, then hold at the fast corner, one mode a session
$(FLOW_DIR)/cts.inputs: $(SCRIPTS)/cts.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/hold.tcl $(SCRIPTS)/clocks.tcl \
                        $(SCRIPTS)/load.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts.log
	env HOLD_MODE=func $(OPENROAD) $(SCRIPTS)/hold.tcl 2>&1 | tee $(FLOW_DIR)/logs/hold_func.log
	env HOLD_MODE=shift $(OPENROAD) $(SCRIPTS)/hold.tcl 2>&1 | tee $(FLOW_DIR)/logs/hold_shift.log

# Global route with electrical and setup repair
$(FLOW_DIR)/grt.inputs: $(SCRIPTS)/global_route.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl \
                        $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/grt.inputs
	$(OPENROAD) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_route.log

# Hold repair on global-route parasitics, one corner and mode a session, each
# reading the database that the one before it wrote
GRT_HOLD_MARGIN := 15

$(FLOW_DIR)/grt_hold.inputs: $(SCRIPTS)/grt_hold.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/grt_clock.tcl $(SCRIPTS)/slvt_swap.tcl \
                             $(SCRIPTS)/pin_groups.tcl \
                             $(SCRIPTS)/clocks.tcl \
                             $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

# Register clock pins over the clock slew target get their buffers first, so
# that the hold repair sees the clock arrivals that they move.
$(FLOW_DIR)/grt_hold.odb: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt_hold.inputs
	set -e; rm -f $(FLOW_DIR)/grt_clock.odb; \
	env CLOCK_INPUT=grt.odb CLOCK_OUTPUT=grt_clock.odb $(OPENROAD) $(SCRIPTS)/grt_clock.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/grt_clock.log; \
	test -f $(FLOW_DIR)/grt_clock.odb; \
	input=grt_clock.odb; \
	for step in func:fast shift:fast func:slow shift:slow; do \
	  mode=$${step%:*}; corner=$${step#*:}; output=grt_hold_$${mode}_$$corner.odb; \
	  env HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_INPUT=$$input HOLD_OUTPUT=$$output \
	    HOLD_MARGIN=$(GRT_HOLD_MARGIN) $(OPENROAD) $(SCRIPTS)/grt_hold.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/grt_hold_$${mode}_$$corner.log; \
	  input=$$output; \
	done; \
	cp $(FLOW_DIR)/$$input $@

# Detailed route
$(FLOW_DIR)/route.inputs: $(SCRIPTS)/route.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt_hold.odb $(FLOW_DIR)/route.inputs
	$(OPENROAD) $(SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/route.log

# Repairs on the routed database from its own extracted parasitics, one
# corner and mode a session. Where nothing fails, the routed database passes
# on unchanged.
$(FLOW_DIR)/eco.inputs: $(SCRIPTS)/eco.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/clock_pins.tcl \
                        $(SCRIPTS)/slew_pins.tcl $(SCRIPTS)/setup_cells.tcl $(SCRIPTS)/slvt_swap.tcl \
                        $(SCRIPTS)/pin_groups.tcl \
                        $(SCRIPTS)/clocks.tcl \
                        $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

# Each round reads the database that the one before it wrote, with the
# router's violations of the stage before, until setup, hold, the slew
# targets and the router's rules are met. Three rounds repair; a fourth only checks
# the third's database and fails where a miss is left. Then rounds 5 and 6
# repair hold in the shift mode, whose scan input budgets the func rounds do
# not see (run R20 met them at global route and missed them by 18 ps at FF
# on the routed layout), round 7 checks it, and round 8 checks the func mode
# again. Round 6 reroutes the nets of the router's violations that round 5
# leaves: on R23's routed database round 5 put 23 delay cells on shift hold
# paths and its detailed route kept 75 violations at both insertion sites
# through all 64 passes, and round 6 ended with none.
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.inputs
	set -e; rm -f $(FLOW_DIR)/eco_met; input=route.odb; drc=route_drc.rpt; \
	for round in 1 2 3 4; do \
	  env EXTRACT_DB=$(FLOW_DIR)/$$input EXTRACT_SPEF=$(FLOW_DIR)/eco_$$round.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/extract_eco_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_CLOCK_PINS=$(FLOW_DIR)/reports/eco_clock_pins_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/clock_pins.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_pins_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_SLEW_PINS=$(FLOW_DIR)/reports/eco_slew_pins_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/slew_pins.tcl 2>&1 | tee $(FLOW_DIR)/logs/slew_pins_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_SETUP_CELLS=$(FLOW_DIR)/reports/eco_setup_cells_$$round.txt \
	    ECO_SETUP_ENDS=$(FLOW_DIR)/reports/eco_setup_ends_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/setup_cells.tcl 2>&1 | tee $(FLOW_DIR)/logs/setup_cells_$$round.log; \
	  env ECO_LOG=$(FLOW_DIR)/logs/eco_$$round.log ECO_ROUND=$$round ECO_LAST_ROUND=4 ECO_INPUT=$$input \
	    ECO_SPEF=eco_$$round.spef ECO_OUTPUT=eco_$$round.odb ECO_DRC_INPUT=$$drc \
	    ECO_CLOCK_PINS=$(FLOW_DIR)/reports/eco_clock_pins_$$round.txt \
	    ECO_SLEW_PINS=$(FLOW_DIR)/reports/eco_slew_pins_$$round.txt \
	    ECO_SETUP_CELLS=$(FLOW_DIR)/reports/eco_setup_cells_$$round.txt \
	    ECO_SETUP_ENDS=$(FLOW_DIR)/reports/eco_setup_ends_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_$$round.log; \
	  test -f $(FLOW_DIR)/eco_$$round.odb; \
	  input=eco_$$round.odb; \
	  if [ -f $(FLOW_DIR)/reports/eco_drc_$$round.rpt ]; then drc=eco_drc_$$round.rpt; fi; \
	  if [ -f $(FLOW_DIR)/eco_met ]; then break; fi; \
	done; \
	test -f $(FLOW_DIR)/eco_met || { echo "the eco stage still has misses after three rounds"; exit 1; }; \
	for pass in 5:$(SHIFT_SDC):7:0 6:$(SHIFT_SDC):7:0 7:$(SHIFT_SDC):7:0 8:$(FUNC_SDC):8:0; do \
	  round=$${pass%%:*}; rest=$${pass#*:}; sdc=$${rest%%:*}; rest=$${rest#*:}; \
	  last=$${rest%%:*}; margin=$${rest##*:}; \
	  env EXTRACT_DB=$(FLOW_DIR)/$$input EXTRACT_SPEF=$(FLOW_DIR)/eco_$$round.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/extract_eco_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_CLOCK_PINS=$(FLOW_DIR)/reports/eco_clock_pins_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/clock_pins.tcl 2>&1 | tee $(FLOW_DIR)/logs/clock_pins_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_SLEW_PINS=$(FLOW_DIR)/reports/eco_slew_pins_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/slew_pins.tcl 2>&1 | tee $(FLOW_DIR)/logs/slew_pins_$$round.log; \
	  env ECO_INPUT=$$input ECO_SPEF=eco_$$round.spef \
	    ECO_SETUP_CELLS=$(FLOW_DIR)/reports/eco_setup_cells_$$round.txt \
	    ECO_SETUP_ENDS=$(FLOW_DIR)/reports/eco_setup_ends_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/setup_cells.tcl 2>&1 | tee $(FLOW_DIR)/logs/setup_cells_$$round.log; \
	  env ECO_LOG=$(FLOW_DIR)/logs/eco_$$round.log ECO_ROUND=$$round ECO_LAST_ROUND=$$last ECO_INPUT=$$input \
	    ECO_SDC=$$sdc ECO_PORT_HOLD_MARGIN=$$margin ECO_SPEF=eco_$$round.spef ECO_OUTPUT=eco_$$round.odb ECO_DRC_INPUT=$$drc \
	    ECO_CLOCK_PINS=$(FLOW_DIR)/reports/eco_clock_pins_$$round.txt \
	    ECO_SLEW_PINS=$(FLOW_DIR)/reports/eco_slew_pins_$$round.txt \
	    ECO_SETUP_CELLS=$(FLOW_DIR)/reports/eco_setup_cells_$$round.txt \
	    ECO_SETUP_ENDS=$(FLOW_DIR)/reports/eco_setup_ends_$$round.txt \
	    $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco_$$round.log; \
	  test -f $(FLOW_DIR)/eco_$$round.odb; \
	  input=eco_$$round.odb; \
	  if [ -f $(FLOW_DIR)/reports/eco_drc_$$round.rpt ]; then drc=eco_drc_$$round.rpt; fi; \
	done; \
	cp $(FLOW_DIR)/$$input $@

# Fill, final database and GDS
$(FLOW_DIR)/finish.inputs: $(SCRIPTS)/finish.tcl $(SCRIPTS)/libraries.tcl $(SCRIPTS)/names.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/finish.inputs
	$(OPENROAD) $(SCRIPTS)/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/finish.log

$(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# Hand-off views, one session a corner and mode
$(FLOW_DIR)/views.inputs: $(SCRIPTS)/views.tcl $(SCRIPTS)/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(VIEWS_DIR)/skylark_dmc_slow.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views.inputs
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/skylark_dmc.gds
	for view in fast:shift fast:func slow:shift slow:func; do \
	  env VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$${view%%:*} VIEW_MODE=$${view##*:} \
	    $(OPENROAD) $(SCRIPTS)/views.tcl 2>&1 | tee $(FLOW_DIR)/logs/views_$${view/:/_}.log || exit 1; \
	done

# Read-back of every view with the tool that uses it, then the models against
# the block's own timing at each corner
$(READ_DIR)/views.read: $(VIEWS_DIR)/skylark_dmc_slow.lib $(SCRIPTS)/read_views.tcl \
                       $(SCRIPTS)/read_gds.py $(SCRIPTS)/read_models.tcl $(SCRIPTS)/compare_models.tcl
	@mkdir -p $(READ_DIR)
	env VIEW_GDS=$(VIEWS_DIR)/skylark_dmc.gds klayout -zz -r $(SCRIPTS)/read_gds.py \
	  2>&1 | tee $(READ_DIR)/gds.log
	env VIEWS_DIR=$(VIEWS_DIR) READ_NETLIST=$(VIEWS_DIR)/skylark_dmc.v WRAPPER=$(READ_DIR)/wrapper.v \
	  READ_SPEF="$(VIEWS_DIR)/skylark_dmc_slow.spef $(VIEWS_DIR)/skylark_dmc_fast.spef" \
	  READ_SDC="$(VIEWS_DIR)/skylark_dmc_func.sdc $(VIEWS_DIR)/skylark_dmc_shift.sdc" \
	  $(OPENROAD) $(SCRIPTS)/read_views.tcl 2>&1 | tee $(READ_DIR)/netlist.log
	env VIEWS_DIR=$(VIEWS_DIR) READ_NETLIST=$(VIEWS_DIR)/skylark_dmc_physical.v \
	  $(OPENROAD) $(SCRIPTS)/read_views.tcl 2>&1 | tee $(READ_DIR)/physical.log
	for model in func:slow func:fast shift:shift_slow shift:shift_fast; do \
	  env MODEL_MODE=$${model%%:*} MODEL_LIB=$(VIEWS_DIR)/skylark_dmc_$${model##*:}.lib \
	    WRAPPER=$(READ_DIR)/wrapper.v FIGURES=$(READ_DIR)/model_$${model##*:}.txt \
	    $(STA) $(SCRIPTS)/read_models.tcl 2>&1 | tee $(READ_DIR)/model_$${model##*:}.log || exit 1; \
	done
	for corner in slow fast; do \
	  env VIEW_CORNER=$$corner FIGURES=$(READ_DIR)/model_$$corner.txt \
	    COMPARISON=$(READ_DIR)/compare_$$corner.txt $(OPENROAD) $(SCRIPTS)/compare_models.tcl \
	    2>&1 | tee $(READ_DIR)/compare_$$corner.log || exit 1; \
	done
	touch $@

# A copy of the views with the abstract, the GDS and the slow model cut to
# half their length must fail each read.
read-views-fault: $(READ_DIR)/views.read
	rm -rf $(READ_DIR)/fault
	env VIEWS_DIR=$(VIEWS_DIR) FAULT_DIR=$(READ_DIR)/fault $(OPENROAD) tests/cases/read_views_fault.tcl
	! env VIEW_GDS=$(READ_DIR)/fault/skylark_dmc.gds klayout -zz -r $(SCRIPTS)/read_gds.py \
	  2>&1 | tee $(READ_DIR)/fault_gds.log
	grep -q '^FAIL gds: ' $(READ_DIR)/fault_gds.log
	! env VIEWS_DIR=$(READ_DIR)/fault READ_NETLIST=$(VIEWS_DIR)/skylark_dmc.v \
	  $(OPENROAD) $(SCRIPTS)/read_views.tcl 2>&1 | tee $(READ_DIR)/fault_netlist.log
	grep -q 'ERROR ODB-0292' $(READ_DIR)/fault_netlist.log
	! env MODEL_MODE=func MODEL_LIB=$(READ_DIR)/fault/skylark_dmc_slow.lib WRAPPER=$(READ_DIR)/wrapper.v \
	  FIGURES=$(READ_DIR)/fault_model.txt $(STA) $(SCRIPTS)/read_models.tcl 2>&1 | tee $(READ_DIR)/fault_model.log
	grep -q '^Error: .*skylark_dmc_slow.lib line ' $(READ_DIR)/fault_model.log
