source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# In shift the reset synchronizers are bypassed, so each reset port reaches its flops
# straight and has a removal check that the functional repair never saw.
repair_hold $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)

legalize
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(OUTPUT)
