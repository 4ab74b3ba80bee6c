read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl

source $::env(FLOW_DIR)/rename_cells.tcl
rename_cells_like_nets

write_db $::env(OUTPUT)
write_def $::env(DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)

# routed timing at SS, with parasitics of the router's own extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
