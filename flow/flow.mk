FLOW_DIR     := flow
include $(FLOW_DIR)/settings.mk

THREADS      ?= 8
DESIGN_JSON  ?= design.json
FLOW_BUILD   ?= build/massif_tlrx
OBJECTS      := $(FLOW_BUILD)/objects
REPORTS      := $(FLOW_BUILD)/reports
LOGS         := $(FLOW_BUILD)/logs
STAMPS       := $(FLOW_BUILD)/stamps

design_field  = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP   := $(call design_field,top)
RTL_FILES    := $(call design_field,files)
FUNC_SDC     := constraints/func.sdc constraints/crossings.sdc
SHIFT_SDC    := constraints/shift.sdc constraints/crossings.sdc

SYNTH_SETTINGS     := DESIGN_TOP SLOW_LIBS CLOCK_PERIOD_PS DONT_USE_CELLS TIE_HIGH TIE_LOW BUFFER_CELL
FLOORPLAN_SETTINGS := TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS SITE TAP_CELL UTILIZATION CELL_GROWTH NOTCH_X NOTCH_Y \
                      CORE_MARGIN MACRO_HALO MACRO_CHANNEL MACRO_GAP FENCE_DENSITY PIN_LAYER_H PIN_LAYER_V CLOCK_LAYER
PDN_SETTINGS       := STRAP_PITCH MESH_PITCH SRAM_M6_PITCH SRAM_M7_PITCH MACRO_HALO CLOCK_LAYER
PLACE_SETTINGS     := SLOW_LIBS DONT_USE_CELLS PLACE_DENSITY PLACE_TIMING MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER CLOCK_LAYER \
                      SYNC_FIRST_STAGE SCAN_BAND ASYNC_INPUTS
CHECK_SETTINGS     := UTILIZATION UTILIZATION_BAND MACRO_HALO MAX_LAYER SLVT_MAX_PCT SYNC_FIRST_STAGE
GRT_SETTINGS       := SLOW_LIBS DONT_USE_CELLS MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER CLOCK_LAYER ROUTE_ADJUSTMENT \
                      ROUTE_LAYER_ADJUSTMENTS ROUTE_REPAIR ROUTE_REPAIR_TNS ROUTE_REPAIR_PASSES HOLD_MARGIN HOLD_CELLS ROUTE_SLEW_MARGIN \
                      ROUTE_SETUP_MARGIN HOLD_BUFFER_PCT
DRT_SETTINGS       := MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER ROUTE_ADJUSTMENT ROUTE_LAYER_ADJUSTMENTS FILL_CELLS ROUTE_CLOCK_NDR
GDS_SETTINGS       := TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS GDS_ALLOW_EMPTY
export FLOW_DIR PLATFORM_DIR DESIGN_TOP RTL_FILES $(sort $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) \
       $(PLACE_SETTINGS) $(CHECK_SETTINGS) $(GRT_SETTINGS) $(DRT_SETTINGS) $(GDS_SETTINGS))
export REPORT_DIR  := $(REPORTS)
export STAGE_DIR   := $(OBJECTS)
export PYTHONPATH  := $(FLOW_DIR)

OPENROAD      = openroad -no_init -exit -threads $(THREADS)
OPENROAD_PY   = openroad -python -exit -threads $(THREADS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route final flow-check flow-check-fault check-sdc-fault feeds feeds-check FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
grt: $(FLOW_BUILD)/6_1_grt.odb
route: $(FLOW_BUILD)/6_2_route.odb
final: $(FLOW_BUILD)/6_final.gds

# A stamp holds a hash of a stage's input files and settings, and is rewritten only when
# that changes, so a stage is redone for new content and never for a new date alone.
SYNTH_INPUTS     := $(RTL_FILES) $(FLOW_DIR)/synth.tcl
FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v $(addprefix $(FLOW_DIR)/,link.tcl scan_swap.py outline.tcl macros.py pins.py \
                    tapcell.tcl plan.py)
PDN_INPUTS       := $(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
PLACE_INPUTS     := $(FLOW_BUILD)/3_pdn.odb $(sort $(FUNC_SDC) $(SHIFT_SDC)) $(addprefix $(FLOW_DIR)/,place.tcl \
                    fences.py stitch.py plan.py timing.tcl layer_rc.tcl check_sdc.tcl)

GRT_INPUTS       := $(FLOW_BUILD)/5_cts.odb $(sort $(FUNC_SDC)) $(addprefix $(FLOW_DIR)/,global_route.tcl route_layers.tcl cts_lib.tcl timing.tcl layer_rc.tcl)
DRT_INPUTS       := $(FLOW_BUILD)/6_1_grt.odb $(addprefix $(FLOW_DIR)/,detail_route.tcl route_layers.tcl route_fill.tcl timing.tcl)
GDS_INPUTS       := $(FLOW_BUILD)/6_10_close_opens.odb $(addprefix $(FLOW_DIR)/,final.tcl rename_cells.tcl timing.tcl)

$(STAMPS)/synth: FORCE
	@mkdir -p $(@D) $(OBJECTS) $(REPORTS) $(LOGS)
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(SYNTH_SETTINGS),"$(name)=$($(name))") -- $(SYNTH_INPUTS)
$(STAMPS)/floorplan: FORCE | $(FLOW_BUILD)/1_synth.v
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(FLOORPLAN_SETTINGS),"$(name)=$($(name))") -- $(FLOORPLAN_INPUTS)
$(STAMPS)/pdn: FORCE | $(FLOW_BUILD)/2_floorplan.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(PDN_SETTINGS),"$(name)=$($(name))") -- $(PDN_INPUTS)
$(STAMPS)/place: FORCE | $(FLOW_BUILD)/3_pdn.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(PLACE_SETTINGS),"$(name)=$($(name))") -- $(PLACE_INPUTS)

$(STAMPS)/grt: FORCE | $(FLOW_BUILD)/5_cts.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(GRT_SETTINGS),"$(name)=$($(name))") -- $(GRT_INPUTS)
$(STAMPS)/drt: FORCE | $(FLOW_BUILD)/6_1_grt.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(DRT_SETTINGS),"$(name)=$($(name))") -- $(DRT_INPUTS)
$(STAMPS)/gds: FORCE | $(FLOW_BUILD)/6_10_close_opens.odb
	@python3 $(FLOW_DIR)/stamp.py $@ $(foreach name,$(GDS_SETTINGS),"$(name)=$($(name))") -- $(GDS_INPUTS)

$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth
	printf 'set_driving_cell %s\nset_load 3.898\n' $(word 1,$(BUFFER_CELL)) > $(OBJECTS)/abc.constr
	OUTPUT=$@ yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth.tcl

$(FLOW_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	NETLIST=$(FLOW_BUILD)/1_synth.v OUTPUT=$(OBJECTS)/2_1_link.odb $(OPENROAD) -log $(LOGS)/2_1_link.log $(FLOW_DIR)/link.tcl
	INPUT=$(OBJECTS)/2_1_link.odb OUTPUT=$(OBJECTS)/2_2_scan.odb $(OPENROAD_PY) $(FLOW_DIR)/scan_swap.py > $(LOGS)/2_2_scan.log
	INPUT=$(OBJECTS)/2_2_scan.odb OUTPUT=$(OBJECTS)/2_3_outline.odb $(OPENROAD) -log $(LOGS)/2_3_outline.log $(FLOW_DIR)/outline.tcl
	INPUT=$(OBJECTS)/2_3_outline.odb OUTPUT=$(OBJECTS)/2_4_macros.odb $(OPENROAD_PY) $(FLOW_DIR)/macros.py > $(LOGS)/2_4_macros.log
	INPUT=$(OBJECTS)/2_4_macros.odb OUTPUT=$(OBJECTS)/2_5_pins.odb $(OPENROAD_PY) $(FLOW_DIR)/pins.py > $(LOGS)/2_5_pins.log
	INPUT=$(OBJECTS)/2_5_pins.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_6_tapcell.log $(FLOW_DIR)/tapcell.tcl

$(FLOW_BUILD)/3_pdn.odb: $(STAMPS)/pdn
	INPUT=$(FLOW_BUILD)/2_floorplan.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_pdn.log $(FLOW_DIR)/pdn.tcl

# the points where the chip feeds the grid, for the sign-off's IR-drop analysis
FEEDS := signoff/massif_tlrx.feeds.toml
feeds: $(FLOW_BUILD)/3_pdn.odb
	INPUT=$< OUTPUT=$(FEEDS) FEED_PITCH=$(FEED_PITCH) $(OPENROAD_PY) $(FLOW_DIR)/feeds.py

# the committed feed points must be those of this grid
feeds-check: $(FLOW_BUILD)/3_pdn.odb
	INPUT=$< OUTPUT=$(OBJECTS)/feeds.toml FEED_PITCH=$(FEED_PITCH) $(OPENROAD_PY) $(FLOW_DIR)/feeds.py
	cmp $(OBJECTS)/feeds.toml $(FEEDS)

$(FLOW_BUILD)/4_place.odb: $(STAMPS)/place
	INPUT=$(FLOW_BUILD)/3_pdn.odb OUTPUT=$(OBJECTS)/4_1_global.odb SDC_FILES="$(FUNC_SDC)" \
	  $(OPENROAD) -log $(LOGS)/4_1_global.log $(FLOW_DIR)/place.tcl
	INPUT=$(OBJECTS)/4_1_global.odb OUTPUT=$(OBJECTS)/4_2_fences.odb $(OPENROAD_PY) $(FLOW_DIR)/fences.py > $(LOGS)/4_2_fences.log
	INPUT=$(OBJECTS)/4_2_fences.odb OUTPUT=$(OBJECTS)/4_3_stitch.odb $(OPENROAD_PY) $(FLOW_DIR)/stitch.py > $(LOGS)/4_3_stitch.log
	INPUT=$(OBJECTS)/4_3_stitch.odb SDC_FILES="$(FUNC_SDC)" MODE=func \
	  $(OPENROAD) -log $(LOGS)/4_4_check_func.log $(FLOW_DIR)/check_sdc.tcl
	INPUT=$(OBJECTS)/4_3_stitch.odb SDC_FILES="$(SHIFT_SDC)" MODE=shift \
	  $(OPENROAD) -log $(LOGS)/4_5_check_shift.log $(FLOW_DIR)/check_sdc.tcl
	cp $(OBJECTS)/4_3_stitch.odb $@

$(FLOW_BUILD)/6_1_grt.odb: $(STAMPS)/grt
	INPUT=$(FLOW_BUILD)/5_cts.odb OUTPUT=$@ SDC_FILES="$(FUNC_SDC)" \
	  $(OPENROAD) -log $(LOGS)/6_1_grt.log $(FLOW_DIR)/global_route.tcl

$(FLOW_BUILD)/6_2_route.odb: $(STAMPS)/drt
	INPUT=$(FLOW_BUILD)/6_1_grt.odb OUTPUT=$@ SDC_FILES="$(FUNC_SDC)" \
	  $(OPENROAD) -log $(LOGS)/6_2_route.log $(FLOW_DIR)/detail_route.tcl

# the kit's own tools write the stream: a technology file naming these LEFs, then
# the DEF merged with the cells' layouts
$(FLOW_BUILD)/6_final.gds: $(STAMPS)/gds
	INPUT=$(FLOW_BUILD)/6_10_close_opens.odb OUTPUT=$(FLOW_BUILD)/6_final.odb DEF=$(OBJECTS)/6_final.def \
	  NETLIST=$(OBJECTS)/6_final.v SDC_FILES="$(FUNC_SDC)" $(OPENROAD) -log $(LOGS)/6_3_final.log $(FLOW_DIR)/final.tcl
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OBJECTS)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(OBJECTS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(OBJECTS)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OBJECTS)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_4_gds.log 2>&1

flow-check: $(FLOW_BUILD)/4_place.odb
	INPUT=$< $(OPENROAD_PY) $(FLOW_DIR)/check.py

# flow-check must fail on a database with one pin on the wrong edge and one lane register
# outside its fence
flow-check-fault: $(FLOW_BUILD)/4_place.odb
	INPUT=$< OUTPUT=$(OBJECTS)/fault_moved_pin.odb $(OPENROAD_PY) $(FLOW_DIR)/fault_moved_pin.py > $(LOGS)/fault_moved_pin.log
	! INPUT=$(OBJECTS)/fault_moved_pin.odb $(OPENROAD_PY) $(FLOW_DIR)/check.py > $(LOGS)/fault_check.log
	grep -q "FAIL pins: m_axis_tvalid is on \['top'\], planned left" $(LOGS)/fault_check.log
	grep -q "FAIL fences: .* is placed outside the fence of lane 2" $(LOGS)/fault_check.log
	@echo "flow-check-fault: flow-check failed on the moved pin and the moved lane register, as it must"

include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/gray.mk
include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/views.mk

# the SDC check must fail on a constraint that matches nothing
check-sdc-fault: $(FLOW_BUILD)/4_place.odb
	! INPUT=$< SDC_FILES="$(FUNC_SDC) tests/cases/unmatched.sdc" MODE=func \
	  $(OPENROAD) $(FLOW_DIR)/check_sdc.tcl > $(LOGS)/check_sdc_fault.log 2>&1
	grep -q "constraints that match nothing" $(LOGS)/check_sdc_fault.log
	@echo "check-sdc-fault: the SDC check failed on the unmatched pin, as it must"
