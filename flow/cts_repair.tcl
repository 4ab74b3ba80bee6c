# Setup repair after the tree, at SS, on placement parasitics; hold follows in cts_hold.tcl.
source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The port budgets count from the mean clock arrival, so the SDC is read again now that the
# trees exist and their arrivals are estimated.
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
estimate_parasitics -placement

report_corners "before repair"

repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES)
report_corners "after setup repair"

legalize
check_placement -verbose
estimate_parasitics -placement
report_corners "after legalization"
report_design_area
write_db $::env(OUTPUT)
