# Probe block: emulate a repair round on a routed block: N cells resized a size up, spread over the die
read_db $::env(INPUT)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
global_route -start_incremental
set insts [$block getInsts]
set step [expr {max(1, [llength $insts] / $::env(N))}]
set k 0
for {set i 0} {$i < [llength $insts]} {incr i $step} {
  set inst [lindex $insts $i]
  set m [[$inst getMaster] getName]
  if {[regexp {^([A-Za-z0-9]+)x([0-9p]+)(_ASAP7_75t_R)$} $m - fam size tail] && ![string match *DFF* $fam] && ![string match TAP* $fam]} {
    foreach lib [[ord::get_db] getLibs] {
      foreach cand [$lib getMasters] {
        set cn [$cand getName]
        if {$cn ne $m && [regexp "^${fam}x\[0-9p\]+${tail}\$" $cn] && [$cand getWidth] > [[$inst getMaster] getWidth]} {
          $inst swapMaster $cand; incr k; break
        }
      }
      if {[[$inst getMaster] getName] ne $m} break
    }
  }
}
puts "probe: resized $k"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED; lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set changed 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set record [dict get $before [$inst getName]]
    if {[lindex $record 1] ne [$inst getLocation] || [lindex $record 0] ne [[$inst getMaster] getName]} { set changed 1; break }
  }
  if {$changed && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
}
puts "probe: $rerouted nets to reroute"
global_route -end_incremental -allow_congestion
write_db $::env(OUTPUT)
