# Probe (gcd alone): does detailed_route after an incremental global route re-route every net?
# INPUT: the routed gcd example (5_2_route.odb); CLEAR=0 keeps all guides, 1 clears those of
# routed nets, 2 keeps them near the changed nets (BIN and HALO in um).
# probe: does detailed_route after an incremental global route re-route every net?
read_db $::env(INPUT)
set block [ord::get_db_block]
proc sig {} {
  set d {}
  foreach net [$::block getNets] {
    set w [$net getWire]
    if {$w ne "NULL"} { dict set d [$net getName] [$w getLength] }
  }
  return $d
}
proc counts {when} {
  set g 0; set w 0; set n 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr n
    if {[llength [$net getGuides]] > 0} {incr g}
    if {[$net getWire] ne "NULL"} {incr w}
  }
  puts "probe $when: $n signal nets, $g with guides, $w with wires"
}
counts "read"
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7
global_route -start_incremental
# resize some cells one size up where a bigger twin exists
set changed {}
set k 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {[regexp {^(BUFx)2(_ASAP7_75t_R)$} $m - a b] || [regexp {^(INVx)1(_ASAP7_75t_R)$} $m - a b]} {
    set new [[ord::get_db] findMaster ${a}4${b}]
    if {$new eq "NULL"} { set new [[ord::get_db] findMaster ${a}3${b}] }
    if {$new ne "NULL"} { $inst swapMaster $new; lappend changed $inst; incr k }
  }
  if {$k >= 10} break
}
puts "probe: resized $k"
detailed_placement
set nets {}
foreach inst $changed { foreach t [$inst getITerms] { set n [$t getNet]; if {$n ne "NULL" && [$n getSigType] ni {POWER GROUND}} { dict set nets [$n getName] $n } } }
foreach {name n} $nets { if {[$n getWire] ne "NULL"} { odb::dbWire_destroy [$n getWire] } }
puts "probe: [dict size $nets] nets lost wires"
global_route -end_incremental -allow_congestion
counts "after incremental grt"
if {$::env(CLEAR) == 1} {
  set c 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { $net clearGuides; incr c }
  }
  puts "probe: cleared guides of $c routed nets"
  counts "after clearing"
}
set s0 [sig]
if {$::env(CLEAR) == 2} {
  # nets near the rerouted ones keep their guides, so the router may move them
  set bin [expr {int($::env(BIN) * [$block getDbUnitsPerMicron])}]
  set halo [expr {int($::env(HALO) * [$block getDbUnitsPerMicron])}]
  set hot {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    foreach g [$net getGuides] {
      set b [$g getBox]
      for {set x [expr {([$b xMin] - $halo) / $bin}]} {$x <= ([$b xMax] + $halo) / $bin} {incr x} {
        for {set y [expr {([$b yMin] - $halo) / $bin}]} {$y <= ([$b yMax] + $halo) / $bin} {incr y} {
          dict set hot $x,$y 1
        }
      }
    }
  }
  set kept 0; set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set near 0
    foreach g [$net getGuides] {
      set b [$g getBox]
      for {set x [expr {[$b xMin] / $bin}]} {!$near && $x <= [$b xMax] / $bin} {incr x} {
        for {set y [expr {[$b yMin] / $bin}]} {$y <= [$b yMax] / $bin} {incr y} {
          if {[dict exists $hot $x,$y]} { set near 1; break }
        }
      }
      if {$near} break
    }
    if {$near} { incr kept } else { $net clearGuides; incr cleared }
  }
  puts "probe: [dict size $hot] hot bins; $kept routed nets keep guides, $cleared cleared"
}
detailed_route -verbose 1
set s1 [sig]
set same 0; set diff 0
foreach {k v} $s0 { if {[dict exists $s1 $k] && [dict get $s1 $k] == $v} {incr same} else {incr diff} }
puts "probe: of [dict size $s0] nets routed before, $same unchanged in length, $diff changed"
counts "after drt"
