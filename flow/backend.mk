# ==============================================================================
# backend.mk
# Clock tree, routing, finishing and hand-off view targets
# ==============================================================================

VIEWS_DIR := build/views

.PHONY: cts route eco finish views

cts:    $(FLOW_DIR)/cts.odb
route:  $(FLOW_DIR)/route.odb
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

# Routing
$(FLOW_DIR)/route.inputs: $(SCRIPTS)/route.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/cts.odb $(FLOW_DIR)/route.inputs
	$(OPENROAD) $(SCRIPTS)/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/route.log

# Hold repair on the routed database, from its own extracted parasitics.
# Its detailed route has not been seen to finish, so finish reads the routed
# database itself.
$(FLOW_DIR)/eco.inputs: $(SCRIPTS)/eco.tcl $(SCRIPTS)/extract.tcl $(SCRIPTS)/clocks.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco.inputs
	env EXTRACT_DB=$< EXTRACT_SPEF=$(FLOW_DIR)/route.spef $(OPENROAD) $(SCRIPTS)/extract.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/extract_route.log
	$(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/eco.log

# Fill, final database and GDS
$(FLOW_DIR)/finish.inputs: $(SCRIPTS)/finish.tcl $(SCRIPTS)/clocks.tcl $(SCRIPTS)/load.tcl $(FUNC_SDC) FORCE
	$(content_stamp)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/route.odb $(FLOW_DIR)/finish.inputs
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
