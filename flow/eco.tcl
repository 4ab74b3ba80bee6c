source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# routed timing on the router's own extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# remember every cell and the pins of every net, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells may move, so every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the router keeps a net's old wires, so each net whose pins changed or moved loses them
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set record [dict get $before [$inst getName]]
      if {[lindex $record 1] ne [$inst getLocation] || [lindex $record 0] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco: $rerouted nets to reroute"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORT_DIR)/6_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $::env(REPORT_DIR)/6_3_eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
