source $::env(FLOW_DIR)/grid_vias.tcl
source $::env(FLOW_DIR)/route_fill.tcl
read_db $::env(INPUT)
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
drop_loose_grid_vias
set block [ord::get_db_block]

proc destroy_wire {net} {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}

# ECO_ROUTE_ALL=1 routes every signal wire again from the guides. With ECO_ROUTE_ALL=0 the
# router keeps the wires of every net that the repair rounds left alone (eco.tcl removed the
# wires of the nets whose pins changed or moved) and routes the rest. The earlier attempt to
# keep old wires came after 13,380 repair buffers: the router's track assignment then took
# every guide (904,573 vertical wires), and its first iteration stood at 3,021,124
# violations at 20% (38 GB on 12 threads) when it was stopped.
if {$::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    incr destroyed [destroy_wire $net]
  }
  utl::report "eco route: wires of $destroyed nets removed"
} else {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [$net getITermCount] > 1} {
      incr unrouted
    }
  }
  utl::report "eco route: $unrouted signal nets without wires, the rest keep theirs"
}
route_and_fill 6_5_eco_route
