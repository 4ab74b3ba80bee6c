# The grid generator sets a via array wherever two straps of a net cross, even where they
# overlap by less than a cut: a macro grid's M7 strap that ends 20 nm inside a core M8
# strap got a row of V7 cuts reaching 12 nm past the M8 edge (the deck's V7.AUX.1, cut
# inside both metals). Such an array joins nothing that the straps around it do not, so
# each grid via with a cut outside its net's metal on either side is removed.
# Returns the number removed; GRID_VIA_LAYERS names the cut layers checked.
proc drop_loose_grid_vias {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set checked [list]
  foreach name $::env(GRID_VIA_LAYERS) {
    set cut [$tech findLayer $name]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      error "grid vias: $name is no cut layer"
    }
    lappend checked $name
  }
  set dbu [$block getDbUnitsPerMicron]
  set dropped 0
  set seen 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set metal [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set cut_layer [[$via getBottomLayer] getUpperLayer]
        if {[$cut_layer getName] ni $checked} {
          continue
        }
        incr seen
        lassign [$box getViaXY] x y
        set below [[$via getBottomLayer] getName]
        set above [[$via getTopLayer] getName]
        set loose 0
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $cut_layer} {
            continue
          }
          set cx1 [expr {[$shape xMin] + $x}]
          set cy1 [expr {[$shape yMin] + $y}]
          set cx2 [expr {[$shape xMax] + $x}]
          set cy2 [expr {[$shape yMax] + $y}]
          # a cut may span two abutting pieces of a strap, so each corner and the centre
          # must lie in some piece of the net's metal on each side
          set points [list [list $cx1 $cy1] [list $cx2 $cy1] [list $cx1 $cy2] [list $cx2 $cy2] \
            [list [expr {($cx1 + $cx2) / 2}] [expr {($cy1 + $cy2) / 2}]]]
          foreach layer [list $below $above] {
            set rects [expr {[dict exists $metal $layer] ? [dict get $metal $layer] : {}}]
            foreach point $points {
              lassign $point px py
              set inside 0
              foreach rect $rects {
                lassign $rect mx1 my1 mx2 my2
                if {$px >= $mx1 && $py >= $my1 && $px <= $mx2 && $py <= $my2} {
                  set inside 1
                  break
                }
              }
              if {!$inside} {
                set loose 1
                break
              }
            }
            if {$loose} {
              break
            }
          }
          if {$loose} {
            break
          }
        }
        if {$loose} {
          utl::report "grid vias: removed [$net getName] [$via getName] at\
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] ($below-$above)"
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
    }
  }
  utl::report "grid vias: $seen vias on [join $checked {, }] checked, $dropped removed"
  return $dropped
}
