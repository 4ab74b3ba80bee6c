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
# repair buffers that landed in a lane fence join it (legalize, in cts_lib.tcl)
legalize
check_placement -verbose

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
set_macro_extension 2

global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/6_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair on global-route parasitics, then legal again for the router
if {$::env(ROUTE_REPAIR)} {
  repair_design
  repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS) -max_passes $::env(ROUTE_REPAIR_PASSES)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  legalize
  check_placement -verbose
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_1_congestion_eco.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

write_db $::env(OUTPUT)
