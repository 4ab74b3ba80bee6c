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

# An earlier try of this stage that the router stopped with DRT-1231 (a pin without an
# access point) left its error lines in ECO_ROUTE_RETRY (eco.mk); the nets of the pins they
# name lose their wires too and keep their guides. A line that names no net stops the stage.
if {[file exists $::env(ECO_ROUTE_RETRY)]} {
  set file [open $::env(ECO_ROUTE_RETRY)]
  set named 0
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} {
      continue
    }
    set nets {}
    foreach token [regexp -all -inline {[^\s(),]+} $line] {
      set net [$block findNet $token]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $token - inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
          set net [[$inst findITerm $term_name] getNet]
        }
      }
      if {$net ne "NULL" && $net ne ""} {
        lappend nets $net
      }
    }
    if {![llength $nets]} {
      error "eco route: no net found in the router's message: $line"
    }
    foreach net $nets {
      incr named [destroy_wire $net]
    }
  }
  close $file
  utl::report "eco route: $named more nets lose their wires after DRT-1231"
}

# ECO_ROUTE_ALL=1 routes every signal wire again from the guides (the first detailed
# routing of this netlist took 3 h 7 min on 14 threads).
#
# ECO_ROUTE_ALL=0 routes the nets that the repair rounds changed (eco.tcl removed their
# wires) and their neighbours, and keeps every other net's wires. The router re-routes from
# scratch each net that has guides, whether or not it has wires, and holds a net without
# guides as it is. So a routed net keeps its guides, and is routed again, only where one of
# them touches a 1 um square within ECO_ROUTE_HALO um of a pin of a net without wires; the
# others lose their guides and keep their wires. Probes on a routed test block of 14,349
# cells (48 chained copies of the kit's gcd example, 2 threads, tests/cases/eco_probe), with
# 85 cells resized and legalized, which left 897 nets without wires:
# - every routed net keeping its guides (gcd alone, ten cells resized): track assignment
#   took every guide and all 340 routed nets changed length;
# - no routed net keeping its guides: the router stopped improving at 8 violations;
# - this rule with a halo of 0: 12,932 of 14,500 routed nets routed again, clean in 15 min
#   against 29 min for the block's first detailed routing.
# The earlier attempt to keep every guide and wire came after 13,380 repair buffers: track
# assignment then took every guide (904,573 vertical wires) and the first iteration stood
# at 3,021,124 violations at 20% (38 GB on 12 threads) when it was stopped.
#
# With ECO_ROUTE_KEEP_CLOCK=1 as well, a clock net that still has its wires (eco.tcl removed
# those of the clock nets whose pins changed or moved) keeps them and loses its guides, so
# that the router holds it as it is: routing every clock net again moved the mended RTL's
# core_clk sinks by -30.5 to +17.7 ps between the routed and the final database.
if {$::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  set clocks_kept 0
  foreach net [$block getNets] {
    if {$::env(ECO_ROUTE_KEEP_CLOCK) && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      $net clearGuides
      incr clocks_kept
      continue
    }
    incr destroyed [destroy_wire $net]
  }
  utl::report "eco route: wires of $destroyed nets removed, $clocks_kept clock nets keep theirs"
} else {
  # a grid of 1 um squares, marked around every pin of a net without wires
  set dbu [$block getDbUnitsPerMicron]
  set step $dbu
  set halo [expr {int($::env(ECO_ROUTE_HALO) * $dbu)}]
  set hot [dict create]
  set unrouted 0
  foreach net [$block getNets] {
    # a net of one pin (an unread output) has no wire to route
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr unrouted
    foreach term [$net getITerms] {
      set box [$term getBBox]
      for {set x [expr {([$box xMin] - $halo) / $step}]} {$x <= ([$box xMax] + $halo) / $step} {incr x} {
        for {set y [expr {([$box yMin] - $halo) / $step}]} {$y <= ([$box yMax] + $halo) / $step} {incr y} {
          dict set hot $x,$y 1
        }
      }
    }
  }
  set near 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set close 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $step}]} {!$close && $x <= [$box xMax] / $step} {incr x} {
        for {set y [expr {[$box yMin] / $step}]} {$y <= [$box yMax] / $step} {incr y} {
          if {[dict exists $hot $x,$y]} {
            set close 1
            break
          }
        }
      }
      if {$close} {
        break
      }
    }
    if {$close} {
      incr near
    } else {
      $net clearGuides
      incr kept
    }
  }
  utl::report "eco route: $unrouted signal nets without wires, [dict size $hot] squares of 1 um near their pins,\
    $near routed nets with guides there routed again, $kept keep their wires"
}
# The repair rounds' incremental global route can leave a new net without guides (two
# hold-cell nets whose pins lie within a micron, runs/routed_repair.rst), and the router
# passes over a net without guides without a word. Each such net gets guides over its
# pins on M1 to M3, one micron round them, as route_opens.py does after the routing.
proc guide_unguided_nets {block} {
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set margin [$block getDbUnitsPerMicron]
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getGuides]] > 0
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set boxes {}
    foreach term [$net getITerms] {
      lappend boxes [$term getBBox]
    }
    foreach term [$net getBTerms] {
      lappend boxes [$term getBBox]
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set rect [odb::new_Rect [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    foreach {layer via} [list $m1 $m2 $m2 $m3 $m3 $m3] {
      odb::dbGuide_create $net $layer $via $rect 0
    }
    lappend names [$net getName]
  }
  utl::report "eco route: [llength $names] signal nets without wires had no guides and got guides over their pins: $names"
}
guide_unguided_nets $block

if {!$::env(ECO_ROUTE_ALL) && $unrouted == 0} {
  # threshold swaps alone leave no net to route: the rows are filled again only
  utl::report "eco route: no net to route"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(OUTPUT)
} else {
  route_and_fill $::env(ROUTE_STAGE)
}
