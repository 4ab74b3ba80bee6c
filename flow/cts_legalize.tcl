source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# A placement without timing-driven mode has had no repair, and after a timing-driven one
# this finds little to do.
estimate_parasitics -placement
repair_design

legalize
check_placement -verbose
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUTPUT)
