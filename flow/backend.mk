# ==============================================================================
# backend.mk
# Clock tree, routing, finishing and hand-off view targets
# ==============================================================================

VIEWS_DIR := build/views

.PHONY: cts grt grt-hold route eco finish views

cts:      $(FLOW_DIR)/cts.odb
grt:      $(FLOW_DIR)/grt.odb
grt-hold: $(FLOW_DIR)/grt_hold.odb
route:    $(FLOW_DIR)/route.odb
eco:    $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.odb
views:  $(VIEWS_DIR)/skylark_dmc_slow.lib

# Clock tree and setup repair, then hold at the fast corner, one mode a session
$(FLOW_DIR)/cts.inputs: $(SCRIPTS)/cts.tcl $(SCRIPTS)/hold.tcl $(SCRIPTS)/clocks.tcl \
                        $(SCRIPTS)/load.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb $(FLOW_DIR)/cts.inputs
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/cts.log
	env HOLD_MODE=func $(OPENROAD) $(SCRIPTS)/hold.tcl 2>&1 | tee $(FLOW_DIR)/logs/hold_func.log
	env HOLD_MODE=shift $(OPENROAD) $(SCRIPTS)/hold.tcl 2>&1 | tee $(FLOW_DIR)/logs/hold_shift.log

# Global route with electrical and setup repair
$(FLOW_DIR)/grt.inputs: $(SCRIPTS)/global_route.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl \
                        $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/grt.inputs
	$(OPENROAD) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(FLOW_DIR)/logs/global_route.log

# Hold repair on global-route parasitics, one corner and mode a session, each
# reading the database that the one before it wrote
GRT_HOLD_MARGIN := 15

$(FLOW_DIR)/grt_hold.inputs: $(SCRIPTS)/grt_hold.tcl $(SCRIPTS)/clocks.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/grt_hold.odb: $(FLOW_DIR)/grt.odb $(FLOW_DIR)/grt_hold.inputs
	set -e; input=grt.odb; \
	for step in func:fast shift:fast func:slow shift:slow; do \
	  mode=$${step%:*}; corner=$${step#*:}; output=grt_hold_$${mode}_$$corner.odb; \
	  env HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_INPUT=$$input HOLD_OUTPUT=$$output \
	    HOLD_MARGIN=$(GRT_HOLD_MARGIN) $(OPENROAD) $(SCRIPTS)/grt_hold.tcl \
	    2>&1 | tee $(FLOW_DIR)/logs/grt_hold_$${mode}_$$corner.log; \
	  input=$$output; \
	done; \
	cp $(FLOW_DIR)/$$input $@

# Detailed route
$(FLOW_DIR)/route.inputs: $(SCRIPTS)/route.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt_hold.odb $(FLOW_DIR)/route.inputs
	$(OPENROAD) $(SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/route.log

# Repairs on the routed database from its own extracted parasitics, one
# corner and mode a session. Where nothing fails, the routed database passes
# on unchanged.
$(FLOW_DIR)/eco.inputs: $(SCRIPTS)/eco.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/clocks.tcl \
                        $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.inputs
	env EXTRACT_DB=$< EXTRACT_SPEF=$(FLOW_DIR)/route.spef $(OPENROAD) $(SCRIPTS)/extract.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/extract_route.log
	$(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco.log

# Fill, final database and GDS
$(FLOW_DIR)/finish.inputs: $(SCRIPTS)/finish.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/eco.odb $(FLOW_DIR)/finish.inputs
	$(OPENROAD) $(SCRIPTS)/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/finish.log

$(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb

# Hand-off views, one session a corner
$(FLOW_DIR)/views.inputs: $(SCRIPTS)/views.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(content_stamp)

$(VIEWS_DIR)/skylark_dmc_slow.lib: $(FLOW_DIR)/final.odb $(FLOW_DIR)/views.inputs
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/skylark_dmc.gds
	env VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=fast $(OPENROAD) $(SCRIPTS)/views.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/views_fast.log
	env VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow $(OPENROAD) $(SCRIPTS)/views.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/views_slow.log
