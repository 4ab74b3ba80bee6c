ECO_SETTINGS := SLOW_LIBS DONT_USE_CELLS MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER HOLD_MARGIN FILL_CELLS \
                ECO_REPAIR_TNS ECO_REPAIR_PASSES
ECO_INPUTS   := $(FLOW_BUILD)/6_2_route.odb $(sort $(FUNC_SDC)) $(addprefix $(FLOW_DIR)/,eco.tcl cts_lib.tcl timing.tcl layer_rc.tcl)
export ECO_REPAIR_TNS ECO_REPAIR_PASSES

.PHONY: eco
eco: $(FLOW_BUILD)/6_3_eco.odb

$(STAMPS)/eco: FORCE | $(FLOW_BUILD)/6_2_route.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(ECO_SETTINGS),"$(name)=$($(name))") -- $(ECO_INPUTS)

# one repair round on the routed database, with only the nets it touched routed again
$(FLOW_BUILD)/6_3_eco.odb: $(STAMPS)/eco
	INPUT=$(FLOW_BUILD)/6_2_route.odb OUTPUT=$@ SDC_FILES="$(FUNC_SDC)" \
	  $(OPENROAD) -log $(LOGS)/6_3_eco.log $(FLOW_DIR)/eco.tcl
