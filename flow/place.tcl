read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# The timing-driven repair is slow while the cells are still bunched: at 150,000 cells it took
# an hour at 63% overflow and ten minutes at 19%, so it runs only once the spread is under way.
set timing_driven {}
if {$::env(PLACE_TIMING)} {
  set timing_driven [list -timing_driven -timing_driven_net_reweight_overflow $::env(PLACE_TIMING_OVERFLOW)]
}
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
