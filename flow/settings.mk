# platform
PLATFORM_DIR          := $(FLOW_HOME)/platforms/asap7
LIB_DIR               := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF              := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS               := L R SL
CELL_LEFS             := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_NAMES           := fakeregfile_64x64 fakeregfile_128x64
MACRO_LEFS            := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS            := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
cell_libs              = $(foreach vt,$(VT_TAGS),$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                           SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib,\
                           $(LIB_DIR)/asap7sc7p5t_$(group)))
SLOW_LIBS             := $(call cell_libs,SS) $(MACRO_LIBS)
SITE                  := asap7sc7p5t
TAP_CELL              := TAPCELL_ASAP7_75t_L

# synthesis, at the slow corner
CLOCK_PERIOD_PS       := 1000
DONT_USE_CELLS        := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUFx*_ASAP7_75t_SL INVx*_ASAP7_75t_SL
TIE_HIGH              := TIEHIx1_ASAP7_75t_L H
TIE_LOW               := TIELOx1_ASAP7_75t_L L
BUFFER_CELL           := BUFx2_ASAP7_75t_L A Y
SLVT_MAX_PCT          := 35

# floorplan
UTILIZATION           := 52
UTILIZATION_BAND      := 6
CELL_GROWTH           := 1.12
NOTCH_X               := 0.35
NOTCH_Y               := 0.50
CORE_MARGIN           := 2.16
MACRO_HALO            := 2.0
MACRO_CHANNEL         := 10.0
MACRO_GAP             := 3.0
FENCE_DENSITY         := 0.25
PIN_LAYER_H           := M4
PIN_LAYER_V           := M5

# power grid
STRAP_PITCH           := 5.4
MESH_PITCH            := 10.8
FEED_PITCH            := 21.6
SRAM_M6_PITCH         := 2.16
SRAM_M7_PITCH         := 4.32

# placement and scan
PLACE_DENSITY         := 0.60
PLACE_TIMING          := 1
MIN_LAYER             := M2
MAX_LAYER             := M7
CLOCK_MIN_LAYER       := M4
CLOCK_LAYER           := M5
SYNC_FIRST_STAGE      := _sync[0-9]*/stage1
SCAN_BAND             := 10.8
ASYNC_INPUTS          := *_rst_n

# routing
ROUTE_ADJUSTMENT      := 0.25
# single layers' shares after ROUTE_ADJUSTMENT, as layer and share pairs (flow/route_layers.tcl)
ROUTE_LAYER_ADJUSTMENTS :=
ROUTE_REPAIR          := 1
# 1 keeps the tree stage's double width and spacing on the clock root nets and the inner
# nets of the region trees in detailed routing, 0 routes them at the default rule. Routings
# of the later flow ran with 0, to test whether the rule made the router's first iteration
# grow to 44 GB (the first pass's netlist, without the rule, took 26 GB); it grew at the
# same pace without it. With 1 and the rule on the inner nets of the region trees too
# (flow/cts.tcl), the fifth build's detailed routing stood at 377 violations from its 10th to
# its 12th iteration, 386 of the 387 in its 10th-iteration report on clock nets with the rule
# (362 Rect Only on M4 and M5), so it was stopped (runs/repair_steps.rst); 0 again.
ROUTE_CLOCK_NDR       := 0
ROUTE_REPAIR_TNS      := 100
ROUTE_REPAIR_PASSES   := 4
# Global routing's repair keeps 20% of the slew and capacitance limits and 20 ps of setup in
# hand, since detailed routing took the frozen RTL from -36.6 to -78.1 ps of setup at SS and
# left 357 pins over the slew limit. Hold buffers are at most this share of the cells.
ROUTE_SLEW_MARGIN     := 20
ROUTE_SETUP_MARGIN    := 20
HOLD_BUFFER_PCT       := 20
FILL_CELLS            := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# GDS: the fakeregfile macros have a LEF and no layout
CELL_GDS              := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY       := fake.*

# clock trees
CLOCK_GATE_CELL       := ICGx4_ASAP7_75t_SL
CLOCK_LEAF_BUFFER     := BUFx4f_ASAP7_75t_SL
CLOCK_CLUSTER_SIZE    := 16
CLOCK_CLUSTER_SPAN    := 40
TRUNK_BUFFER          := BUFx12f_ASAP7_75t_SL
TRUNK_PITCH           := 100
CLOCK_BUFFERS         := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_ROOT_BUFFER     := BUFx16f_ASAP7_75t_SL
TREE_CLUSTER_SIZE     := 20
TREE_CLUSTER_DIAMETER := 50
DELAY_BUFFER          := BUFx2_ASAP7_75t_L
DELAY_BUFFER_PS       := 18
HOLD_MARGIN           := 5
REPAIR_TNS            := 5
REPAIR_PASSES         := 10
CLOCK_INSERTION_PS    := 350
CLOCK_SKEW_PS         := 80
LANE_INSERTION_PS     := 150
LANE_SKEW_PS          := 80
TYPICAL_LIBS          := $(call cell_libs,TT) $(MACRO_LIBS)
FAST_LIBS             := $(call cell_libs,FF) $(MACRO_LIBS)

# repair rounds on the routed database (margins in ps); hold buffers at most this share of cells
ECO_REPAIR_TNS        := 100
ECO_REPAIR_PASSES     := 2
ECO_SETUP_MARGIN      := 10
ECO_HOLD_MARGIN       := 8
ECO_HOLD_BUFFER_PCT   := 20
# 1: route every signal net again after the repair rounds (the first detailed routing of
# this netlist took 1 h 22 min on 14 threads, runs/routed_repair.rst);
# 0: route the nets the rounds changed and the routed nets within ECO_ROUTE_HALO um of them,
# and keep the wires of all others (eco_route.tcl says why). On this block, after 5,375
# hold buffers, 0 took 113,033 of 161,744 nets again and its first iteration stood at
# 3,597,699 violations at 40% (15 min), so it was stopped; 1 is the setting.
ECO_ROUTE_ALL         := 1
ECO_ROUTE_HALO        := 0
# 1: with ECO_ROUTE_ALL = 1, the clock nets that the repair rounds left routed keep their
# wires (eco_route.tcl). On this block the router then stood at about seven times the
# violations of 0 at 70% of its first iteration, against the kept clock wires, and was
# stopped (runs/shift_view.rst); 0 is the setting.
ECO_ROUTE_KEEP_CLOCK  := 0
# Steps of the functional round. "skew" (clock_skew.tcl) pads early core_clk register
# groups to within ECO_SKEW_WINDOW ps of the mean, at most ECO_SKEW_LIMIT delay buffers a
# group; it has run on placement parasitics only, not yet on a routed database, so it is
# left out here. "vt" swaps thresholds only; "setup" also sizes, buffers and clones cells.
# "setup" was left out while the repair routing kept the wires of unchanged nets
# (runs/eco_route_probe.rst); with ECO_ROUTE_ALL = 1 every signal net is routed again anyway.
# The mended RTL's routed database missed setup by 80.7 ps at SS after "vt" alone
# (runs/mended_build.rst); the design and hold steps add cells.
ECO_FUNC_STEPS        := clock_split design vt setup hold mend
ECO_SHIFT_STEPS       := vt hold mend
# "mend" (hold_mend.tcl) gives each endpoint that the hold step leaves under
# ECO_MEND_MARGIN ps one of MEND_CELLS ahead of its pin, a longer one each pass, where its
# setup slack is at least ECO_MEND_SETUP_FLOOR ps (an HB4 adds about 100 ps at SS)
ECO_MEND_MARGIN       := 2
# "clock_split" (clock_split.tcl) gives a clock net whose register clock pins see more than
# CLOCK_SPLIT_SLEW_PS at SS a twin driver for its far half, on the CLOCK_SPLIT_MAX_NETS worst
# nets. The sign-off's limit is 60 ps at TT; an ICGx4 or BUFx4f of the kit with a lumped load
# gives 1.47 times the TT slew at SS (5 to 60 fF, a probe with the SLVT Liberty), and a wire's
# own part of the slew is the same at both, so 75 ps lies between the two.
CLOCK_SPLIT_SLEW_PS   := 75
CLOCK_SPLIT_MAX_NETS  := 40
# The step also splits the core_clk nets of port registers that arrive more than
# CLOCK_SPLIT_PORT_PS after the mean arrival of all port registers at SS (the sign-off holds
# each within 50 ps of it, 5% of the period). On the routed frozen RTL the egress output
# registers, on clock-gate leaf nets, stood up to 62.4 ps after it, against at most 14.0 ps
# on the tree stage's estimate; 35 ps leaves room for the split's own change of the mean.
# 0 turns this part off. A probe on placement estimates (runs/repair_steps.rst) split the
# 14 nets past 8 ps and took 2 to 8 ps off their registers.
CLOCK_SPLIT_PORT_PS   := 35
# ... and the clock nets whose buffer or inverter inputs see more than CLOCK_SPLIT_BUFFER_PS
# at SS (the kit's limit is 320 ps; 0 turns this part off). On the mended RTL's final
# database six core_clk_inner leaf buffers had up to 395 ps at their inputs.
CLOCK_SPLIT_BUFFER_PS := 250
ECO_MEND_SETUP_FLOOR  := 120
MEND_CELLS            := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The closing round (eco.mk) on the repair rounds' routed result. "ports" buffers input ports
# that meet logic directly; "unhold" steps the earlier rounds' hold cells on paths that still
# miss setup down UNHOLD_CELLS (longest delay first) while hold allows; "resize" repairs setup
# as "setup" does but removes no buffer; "slew" is "design" with CLOSE_SLEW_MARGIN percent
# of margin on the limits. CLOSE_ROUTE_ALL is ECO_ROUTE_ALL of its routing: with 0, after the
# closing round of the second repair (2,425 nets without wires, 51,881 routed nets near their
# pins routed again, 107,874 kept), the router held 35 GB and 29 GB of swap before its first
# iteration, 35 minutes in, and was stopped (runs/closing_round.rst); 1 is the setting.
ECO_CLOSE_FUNC_STEPS  := ports unhold slew resize hold mend
ECO_CLOSE_SHIFT_STEPS := hold mend
UNHOLD_CELLS          := HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R \
                         BUFx2_ASAP7_75t_R
CLOSE_ROUTE_ALL       := 1
CLOSE_SLEW_MARGIN     := 10
# Threshold rounds after the closing round's routing (eco.mk): "vt_setup" takes cells on paths
# that miss setup one threshold faster where hold allows, "vt_hold" cells on paths that miss
# hold one slower where setup allows (close_steps.tcl); the wires stay as routed.
ECO_VT_FUNC_STEPS     := vt_setup vt_hold
ECO_VT_SHIFT_STEPS    := vt_hold
ECO_SKEW_WINDOW       := 30
ECO_SKEW_LIMIT        := 4
# The kit's hold buffers, barred everywhere else by *xp*, for hold repair only: at FF a BUFx2
# gives about 10 ps, so the 78 ps at the SRAM inputs of the routed frozen RTL took 13,380
# BUFx2 and still missed 45.7 ps in the first repair round without them.
HOLD_CELLS            := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
                         HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# cut layers whose grid vias must lie inside both straps they join
GRID_VIA_LAYERS       := V5 V6 V7 V8
