# Detailed routing after the repair rounds of eco.tcl: the router keeps every wire it finds
# and routes the nets that lost theirs, then the rows are filled again as in detail_route.tcl.
source $::env(FLOW_DIR)/grid_vias.tcl
read_db $::env(INPUT)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
drop_loose_grid_vias
detailed_route -output_drc $::env(REPORT_DIR)/6_5_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/6_5_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
