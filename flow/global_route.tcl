source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_dont_use $::env(DONT_USE_CELLS)

# scan_en and test_mode are constant in both modes' case analysis, so no repair so far
# has seen a slew on them: lift it for one repair that gives their fanout a buffer tree
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# a buffer at each output port too, so that the chip sees one known driver; placement
# buffered the inputs only
buffer_ports -outputs
estimate_parasitics -placement
repair_design
# repair buffers that landed in a lane fence join it (legalize, in cts_lib.tcl)
legalize
check_placement -verbose

source $::env(FLOW_DIR)/route_layers.tcl
route_layers
set_macro_extension 2

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/6_1_congestion.rpt

estimate_parasitics -global_routing
report_corners "global route"

# Electrical and setup repair on global-route parasitics at SS. Routing made the frozen
# RTL's slew and setup worse than the global route's estimate (setup -36.6 to -78.1 ps),
# so slew, capacitance and setup keep margins. The tree stage has repaired hold at SS and
# FF; the hold that this stage's changes undo is repaired at SS here, on placement
# parasitics. Against the extracted clock arrivals of the routed frozen RTL at SS, the
# global route's estimate put 5% of the core_clk pins 140 ps or more late and some up to
# 88 ps early (the inner region's mean 52 ps late), while the placement estimate's 5% and
# 95% points were 17 ps late and 36 ps early; so hold repair on the global route answers
# skew that routing does not make. Each hold buffer there also reroutes its nets.
if {$::env(ROUTE_REPAIR)} {
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  report_corners "after repair_design"
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns $::env(ROUTE_REPAIR_TNS) \
    -max_passes $::env(ROUTE_REPAIR_PASSES)
  report_corners "after setup repair"
  estimate_parasitics -placement
  report_corners "placement estimate"
  repair_hold $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
  report_corners "after hold repair (placement estimate)"
  legalize
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_1_congestion_eco.rpt
  estimate_parasitics -global_routing
  report_corners "after legalization"
  report_check_types -max_slew -max_capacitance -violators -max_count 5
}

write_db $::env(OUTPUT)
