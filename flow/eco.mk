# Repair rounds on the routed database: one in the functional mode (ECO_FUNC_STEPS), one in
# the shift mode (ECO_SHIFT_STEPS), each judged at SS and FF; then one
# detailed routing of the nets they touched. The final stage reads the result.
ECO_SETTINGS := SLOW_LIBS FAST_LIBS DONT_USE_CELLS MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS ECO_REPAIR_TNS \
                ECO_REPAIR_PASSES ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PCT HOLD_CELLS ECO_FUNC_STEPS ECO_SHIFT_STEPS \
                ECO_SKEW_WINDOW ECO_SKEW_LIMIT DELAY_BUFFER DELAY_BUFFER_PS CLOCK_SPLIT_SLEW_PS CLOCK_SPLIT_MAX_NETS CLOCK_SPLIT_PORT_PS CLOCK_SPLIT_BUFFER_PS \
                ECO_MEND_MARGIN ECO_MEND_SETUP_FLOOR MEND_CELLS
ECO_INPUTS   := $(FLOW_BUILD)/6_2_route.odb $(sort $(FUNC_SDC) $(SHIFT_SDC)) \
                $(addprefix $(FLOW_DIR)/,eco.tcl icg_liberty.py cut_rc.tcl wireload.py clock_split.tcl hold_mend.tcl hold_classes.tcl route_layers.tcl cts_lib.tcl clock_skew.tcl rename_cells.tcl timing.tcl \
                layer_rc.tcl)
ECO_ROUTE_SETTINGS := MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER FILL_CELLS GRID_VIA_LAYERS ECO_ROUTE_ALL ECO_ROUTE_HALO ECO_ROUTE_KEEP_CLOCK
ECO_ROUTE_INPUTS   := $(FLOW_BUILD)/6_4_eco_shift.odb $(addprefix $(FLOW_DIR)/,eco_route.tcl grid_vias.tcl route_fill.tcl)
export $(sort $(ECO_SETTINGS) $(ECO_ROUTE_SETTINGS))

.PHONY: eco
eco: $(FLOW_BUILD)/6_10_close_opens.odb

# The repair rounds read run-time copies of the kit's sequential views in which a clock gate
# passes the clock while its scan enable is held (icg_liberty.py says why); the earlier
# stages read the kit's views as they are.
ICG_LIB_DIR   := $(BUILD)/liberty
icg_libs       = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(ICG_LIB_DIR)/$(notdir $(lib)),$(lib)))
ECO_SLOW_LIBS := $(call icg_libs,$(SLOW_LIBS))
ECO_FAST_LIBS := $(call icg_libs,$(FAST_LIBS))
ECO_SETTINGS  += ECO_SLOW_LIBS ECO_FAST_LIBS
$(ICG_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib $(FLOW_DIR)/icg_liberty.py
	@mkdir -p $(@D)
	python3 $(FLOW_DIR)/icg_liberty.py $< $@

$(STAMPS)/eco: FORCE | $(FLOW_BUILD)/6_2_route.odb $(filter $(ICG_LIB_DIR)/%,$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS))
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(ECO_SETTINGS),"$(name)=$($(name))") -- $(ECO_INPUTS)
$(STAMPS)/eco_route: FORCE | $(FLOW_BUILD)/6_4_eco_shift.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(ECO_ROUTE_SETTINGS),"$(name)=$($(name))") -- $(ECO_ROUTE_INPUTS)

# one round of eco.tcl: $(call eco_round,INPUT,STAGE,SDC files,steps)
define eco_round
	INPUT=$(1) OUTPUT=$@ SPEF=$(OBJECTS)/$(2).spef FAST_CORNER=1 \
	  SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
	  SDC_FILES="$(3)" ECO_STEPS="$(4)" $(OPENROAD) -log $(LOGS)/$(2).log $(FLOW_DIR)/eco.tcl
endef
$(OBJECTS)/6_3_eco_func.odb: $(STAMPS)/eco
	$(call eco_round,$(FLOW_BUILD)/6_2_route.odb,6_3_eco_func,$(FUNC_SDC),$(ECO_FUNC_STEPS))
$(FLOW_BUILD)/6_4_eco_shift.odb: $(OBJECTS)/6_3_eco_func.odb
	$(call eco_round,$<,6_4_eco_shift,$(SHIFT_SDC),$(ECO_SHIFT_STEPS))

# Up to three tries of a repair routing: when the router stops with DRT-1231 (a pin without an
# access point, seen on nets that an ECO did not touch), its error lines go to the retry file,
# and the next try routes those nets again too. Any other failure ends the stage.
# $(call eco_route_tries,INPUT,STAGE,ROUTE_ALL)
define eco_route_tries
	rm -f $(OBJECTS)/$(2)_retry.txt
	for try in 1 2 3; do \
	  INPUT=$(1) OUTPUT=$@ ECO_ROUTE_RETRY=$(OBJECTS)/$(2)_retry.txt ROUTE_STAGE=$(2) ECO_ROUTE_ALL=$(3) \
	    $(OPENROAD) -log $(LOGS)/$(2)_$$try.log $(FLOW_DIR)/eco_route.tcl && exit 0; \
	  grep -q 'DRT-1231' $(LOGS)/$(2)_$$try.log || exit 1; \
	  grep 'DRT-1231' $(LOGS)/$(2)_$$try.log >> $(OBJECTS)/$(2)_retry.txt; \
	done; \
	exit 1
endef
$(FLOW_BUILD)/6_5_eco_route.odb: $(STAMPS)/eco_route
	$(call eco_route_tries,$(FLOW_BUILD)/6_4_eco_shift.odb,6_5_eco_route,$(ECO_ROUTE_ALL))

# signal nets that a repair routing left without a wire (route_opens.py says why)
# $(call route_opens_tries,INPUT,STAGE)
define route_opens_tries
	rm -f $(OBJECTS)/$(2)_retry.txt
	for try in 1 2 3; do \
	  INPUT=$(1) OUTPUT=$@ THREADS=$(THREADS) OPENS_RETRY=$(OBJECTS)/$(2)_retry.txt ROUTE_STAGE=$(2) \
	    $(OPENROAD_PY) $(FLOW_DIR)/route_opens.py > $(LOGS)/$(2)_$$try.log 2>&1 && exit 0; \
	  grep -q 'DRT-1231' $(LOGS)/$(2)_$$try.log || exit 1; \
	  grep 'DRT-1231' $(LOGS)/$(2)_$$try.log >> $(OBJECTS)/$(2)_retry.txt; \
	done; \
	exit 1
endef
OPENS_SETTINGS := MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER
OPENS_INPUTS   := $(FLOW_BUILD)/6_5_eco_route.odb $(FLOW_DIR)/route_opens.py
$(STAMPS)/opens: FORCE | $(FLOW_BUILD)/6_5_eco_route.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(OPENS_SETTINGS),"$(name)=$($(name))") -- $(OPENS_INPUTS)
$(FLOW_BUILD)/6_6_opens.odb: $(STAMPS)/opens
	$(call route_opens_tries,$(FLOW_BUILD)/6_5_eco_route.odb,6_6_opens)

# The closing round: the repair rounds' routed result, with its own extraction loaded, so that
# every net it does not touch is judged on its wires; its steps (ECO_CLOSE_FUNC_STEPS and
# ECO_CLOSE_SHIFT_STEPS, settings.mk) take back what the repair rounds' estimates got wrong.
# Then only the nets it changed, and the routed nets whose guides reach their pins, are
# routed again (CLOSE_ROUTE_ALL).
CLOSE_SETTINGS := $(ECO_SETTINGS) ECO_CLOSE_FUNC_STEPS ECO_CLOSE_SHIFT_STEPS UNHOLD_CELLS BUFFER_CELL CLOSE_SLEW_MARGIN
CLOSE_INPUTS   := $(FLOW_BUILD)/6_6_opens.odb $(filter-out $(FLOW_BUILD)/6_2_route.odb,$(ECO_INPUTS)) \
                  $(FLOW_DIR)/close_steps.tcl
CLOSE_ROUTE_SETTINGS := $(ECO_ROUTE_SETTINGS) CLOSE_ROUTE_ALL
CLOSE_ROUTE_INPUTS   := $(FLOW_BUILD)/6_8_close_shift.odb $(addprefix $(FLOW_DIR)/,eco_route.tcl grid_vias.tcl route_fill.tcl)
CLOSE_OPENS_INPUTS   := $(FLOW_BUILD)/6_9_close_route.odb $(FLOW_DIR)/route_opens.py
export ECO_CLOSE_FUNC_STEPS ECO_CLOSE_SHIFT_STEPS UNHOLD_CELLS CLOSE_SLEW_MARGIN

$(STAMPS)/close: FORCE | $(FLOW_BUILD)/6_6_opens.odb $(filter $(ICG_LIB_DIR)/%,$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS))
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(CLOSE_SETTINGS),"$(name)=$($(name))") -- $(CLOSE_INPUTS)
$(STAMPS)/close_route: FORCE | $(FLOW_BUILD)/6_8_close_shift.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(CLOSE_ROUTE_SETTINGS),"$(name)=$($(name))") -- $(CLOSE_ROUTE_INPUTS)
$(STAMPS)/close_opens: FORCE | $(FLOW_BUILD)/6_9_close_route.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(OPENS_SETTINGS),"$(name)=$($(name))") -- $(CLOSE_OPENS_INPUTS)

$(FLOW_BUILD)/6_7_close_func.odb: $(STAMPS)/close
	$(call eco_round,$(FLOW_BUILD)/6_6_opens.odb,6_7_close_func,$(FUNC_SDC),$(ECO_CLOSE_FUNC_STEPS))
$(FLOW_BUILD)/6_8_close_shift.odb: $(FLOW_BUILD)/6_7_close_func.odb
	$(call eco_round,$<,6_8_close_shift,$(SHIFT_SDC),$(ECO_CLOSE_SHIFT_STEPS))
$(FLOW_BUILD)/6_9_close_route.odb: $(STAMPS)/close_route
	$(call eco_route_tries,$(FLOW_BUILD)/6_8_close_shift.odb,6_9_close_route,$(CLOSE_ROUTE_ALL))
$(FLOW_BUILD)/6_10_close_opens.odb: $(STAMPS)/close_opens
	$(call route_opens_tries,$(FLOW_BUILD)/6_9_close_route.odb,6_10_close_opens)

# Threshold rounds on the closing round's routed result: only threshold twins are swapped, so
# no cell moves and every wire stays (ECO_VT_FUNC_STEPS, ECO_VT_SHIFT_STEPS); the routing
# stage then finds no net to route and fills the rows again. They stand outside the build
# (make build/massif_tlrx/6_13_vt_fill.odb runs them; the final stage reads the closing
# round's result): on this block their GDS failed DRC and LVS, with 25 shapes of the database
# on M2 missing from it and 44,110 V1 enclosure markers, for a cause not found
# (runs/closing_round.rst).
VT_SETTINGS := $(CLOSE_SETTINGS) ECO_VT_FUNC_STEPS ECO_VT_SHIFT_STEPS
VT_INPUTS   := $(FLOW_BUILD)/6_10_close_opens.odb $(filter-out $(FLOW_BUILD)/6_6_opens.odb,$(CLOSE_INPUTS))
VT_FILL_INPUTS := $(FLOW_BUILD)/6_12_vt_shift.odb $(addprefix $(FLOW_DIR)/,eco_route.tcl grid_vias.tcl route_fill.tcl)
export ECO_VT_FUNC_STEPS ECO_VT_SHIFT_STEPS
$(STAMPS)/vt: FORCE | $(FLOW_BUILD)/6_10_close_opens.odb $(filter $(ICG_LIB_DIR)/%,$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS))
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(VT_SETTINGS),"$(name)=$($(name))") -- $(VT_INPUTS)
$(STAMPS)/vt_fill: FORCE | $(FLOW_BUILD)/6_12_vt_shift.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(ECO_ROUTE_SETTINGS),"$(name)=$($(name))") -- $(VT_FILL_INPUTS)
$(FLOW_BUILD)/6_11_vt_func.odb: $(STAMPS)/vt
	$(call eco_round,$(FLOW_BUILD)/6_10_close_opens.odb,6_11_vt_func,$(FUNC_SDC),$(ECO_VT_FUNC_STEPS))
$(FLOW_BUILD)/6_12_vt_shift.odb: $(FLOW_BUILD)/6_11_vt_func.odb
	$(call eco_round,$<,6_12_vt_shift,$(SHIFT_SDC),$(ECO_VT_SHIFT_STEPS))
$(FLOW_BUILD)/6_13_vt_fill.odb: $(STAMPS)/vt_fill
	$(call eco_route_tries,$(FLOW_BUILD)/6_12_vt_shift.odb,6_13_vt_fill,0)

# wireload.py fits a hold-buffer net's model on a hand-written SPEF, falls back to every
# cell-driven net where hold-buffer nets are too few, and must stop on a *CONN line that it
# cannot read
.PHONY: wireload-check
wireload-check:
	@mkdir -p $(BUILD)/wireload
	python3 $(FLOW_DIR)/wireload.py tests/cases/wireload/hold_nets.spef $(BUILD)/wireload/hold_nets.lib 1
	grep -q 'fanout_length (1, 14.4509);' $(BUILD)/wireload/hold_nets.lib
	python3 $(FLOW_DIR)/wireload.py tests/cases/wireload/hold_nets.spef $(BUILD)/wireload/all_nets.lib 4
	grep -q 'too few hold-buffer nets' $(BUILD)/wireload/all_nets.lib
	! python3 $(FLOW_DIR)/wireload.py tests/cases/wireload/broken_conn.spef $(BUILD)/wireload/broken.lib 1 \
	  > $(BUILD)/wireload/broken.log 2>&1
	grep -q 'line of \*CONN not parsed' $(BUILD)/wireload/broken.log
	@echo "wireload-check: the model fits the case, and the broken SPEF stops the script"

# icg_liberty.py drops the held-enable condition from the clock gate's CLK to GCLK arc only,
# and must stop on a clock gate that has none there
.PHONY: icg-liberty-check
icg-liberty-check:
	@mkdir -p $(BUILD)/icg_liberty
	python3 $(FLOW_DIR)/icg_liberty.py tests/cases/icg_liberty/gate.lib $(BUILD)/icg_liberty/gate.lib
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $(BUILD)/icg_liberty/gate.lib) -eq 3
	! grep -A2 'combinational_fall' $(BUILD)/icg_liberty/gate.lib | grep -q when
	! python3 $(FLOW_DIR)/icg_liberty.py tests/cases/icg_liberty/no_condition.lib $(BUILD)/icg_liberty/bad.lib \
	  > $(BUILD)/icg_liberty/bad.log 2>&1
	grep -q 'without exactly one held-enable condition on the GCLK arc: ICGx1_CASE:0' $(BUILD)/icg_liberty/bad.log
	@echo "icg-liberty-check: the condition leaves the GCLK arc only, and a gate without it stops the script"
