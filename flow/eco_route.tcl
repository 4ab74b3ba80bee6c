source $::env(FLOW_DIR)/grid_vias.tcl
source $::env(FLOW_DIR)/route_fill.tcl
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
route_and_fill 6_5_eco_route
