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

proc report_slack {when} {
  set figures {}
  foreach {name value} [list "setup WNS" [sta::worst_slack_cmd max] "setup TNS" [sta::total_negative_slack_cmd max] \
                          "hold WNS" [sta::worst_slack_cmd min] "hold TNS" [sta::total_negative_slack_cmd min]] {
    lappend figures [format "%s %.1f ps" $name [sta::time_sta_ui $value]]
  }
  utl::report "$when: [join $figures {, }]"
}
report_slack "before repair"

repair_timing -setup -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES)
report_slack "after setup repair"
repair_hold $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PCT)
report_slack "after hold repair"

legalize
check_placement -verbose
estimate_parasitics -placement
report_slack "after legalization"
report_design_area
write_db $::env(OUTPUT)
