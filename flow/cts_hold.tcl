# Hold repair after the tree in one mode (SDC_FILES), at SS and FF (FAST_CORNER=1), on
# placement parasitics. It runs apart from the setup repair (cts_repair.tcl), because
# setup repair with both corners loaded had not ended after 40 minutes on this block,
# against about 10 with the slow corner alone. In shift the reset synchronizers are
# bypassed, so each reset port reaches its flops straight and has a removal check that
# the functional repair never saw.
source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_corners "before hold repair"

repair_hold $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
report_corners "after hold repair"

legalize
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"
write_db $::env(OUTPUT)
