# Detailed routing after the repair rounds of eco.tcl, from the guides that global routing
# left for every net, then the rows are filled again as in detail_route.tcl.
source $::env(FLOW_DIR)/grid_vias.tcl
read_db $::env(INPUT)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
drop_loose_grid_vias

# Every signal wire is routed again from the guides. With the old wires left in place, the
# router's track assignment still took every guide (904,573 vertical wires) and its first
# iteration on the repaired clean build stood at 3,021,124 violations at 20% (38 GB on 12
# threads) when it was stopped; the old wires meeting the new tracks is the likely cause,
# not proved.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::report "eco route: wires of $destroyed nets removed"
detailed_route -output_drc $::env(REPORT_DIR)/6_5_eco_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/6_5_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT)
