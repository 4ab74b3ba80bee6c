# The legalizer keeps a cell in a fence only through the fence's group.
proc join_fence {region inst} {
  $region addInst $inst
  foreach group [$region getGroups] {
    $group addInst $inst
  }
}

# Cells added by repair and the tree join no region, and the legalizer pushes every cell
# that stands inside an exclusive fence out of it, so each added cell inside a fence joins it.
# A cell outside the core, such as a hold buffer next to an input pin, counts where the core
# is nearest to it, or the legalizer has to carry it across the whole fence.
proc join_fences {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set fences {}
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [$inst getRegion] ne "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
    foreach fence $fences {
      lassign $fence region x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        join_fence $region $inst
        incr joined
        break
      }
    }
  }
  utl::report "join_fences: $joined cells joined a fence"
}

# The legalizer places the cells of a fence's group on their own, and when one of them
# finds no site near its place it lays the whole group out again from the fence's edges
# inward. On the lanes of the placed database this moved 14,924 cells by 7.3 um on average,
# left the middle of each fence empty, and added 8% to the wire length, against 0.2 um and
# 1% with the groups removed. The lane cells already stand inside their fence, so the
# legalizer runs without the groups; a cell it sets across a fence edge is then put back
# on its own side and the legalizer runs again. The groups return afterwards.
proc legalize {} {
  join_fences
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set members [$group getInsts]
    lappend fences [list [$group getName] $region $members]
    foreach inst $members {
      $region removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  # a cell put back on its side is held there once legal, so the next run moves others
  set held {}
  set moved {}
  for {set round 0} {$round < 16 && ($round == 0 || [llength $moved])} {incr round} {
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    set moved [fence_strays $fences [expr {($round + 1) * 1.0}] $held]
    utl::report "legalize: round $round left [llength $moved] cells across a fence edge"
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set strays [llength $moved]
  foreach fence $fences {
    lassign $fence name region members
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $region addInst $inst
      $group addInst $inst
    }
  }
  if {$strays != 0} {
    error "legalize: $strays cells still stand across a fence edge"
  }
}

# Sets each member outside its fence the given depth (um) inside, and each other movable
# cell that reaches into a fence as far outside it; returns the cells moved. Cells held by
# an earlier round are checked too. Set right at
# the edge, such cells came back across it: the legalizer gives a cell whose site is taken
# the nearest free one, and along a crowded edge that lies on the other side.
proc fence_strays {fences depth held} {
  set block [ord::get_db_block]
  set boxes {}
  set member {}
  foreach fence $fences {
    lassign $fence name region members
    set box [lindex [$region getBoundaries] 0]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach inst $members {
      dict set member $inst [llength $boxes]
    }
  }
  # places are snapped to the site grid on the inner side, since a fence edge need not
  # fall on a site boundary and the legalizer would otherwise round across it again
  set row [lindex [$block getRows] 0]
  set ox [lindex [$row getOrigin] 0]
  set sw [[$row getSite] getWidth]
  set d [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set moved {}
  set holds {}
  foreach inst $held {
    dict set holds $inst 1
  }
  foreach inst [$block getInsts] {
    if {([$inst isFixed] && ![dict exists $holds $inst]) || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    set w [expr {$x2 - $x1}]; set h [expr {$y2 - $y1}]
    if {[dict exists $member $inst]} {
      lassign [lindex $boxes [expr {[dict get $member $inst] - 1}]] fx1 fy1 fx2 fy2
      set lo [expr {$ox + (($fx1 + $d - $ox + $sw - 1) / $sw) * $sw}]
      set hi [expr {$ox + (($fx2 - $d - $w - $ox) / $sw) * $sw}]
      if {$x1 >= $fx1 && $x2 <= $fx2 && $y1 >= $fy1 && $y2 <= $fy2} {
        continue
      }
      set x $x1
      if {$x1 < $fx1 || $x2 > $fx2} {
        set x [expr {min(max($x1, $lo), $hi)}]
      }
      set y $y1
      if {$y1 < $fy1 || $y2 > $fy2} {
        set y [expr {min(max($y1, $fy1 + $d), $fy2 - $d - $h)}]
      }
      if {$x != $x1 || $y != $y1} {
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        lappend moved $inst
      }
      continue
    }
    foreach fbox $boxes {
      lassign $fbox fx1 fy1 fx2 fy2
      if {$x2 <= $fx1 || $x1 >= $fx2 || $y2 <= $fy1 || $y1 >= $fy2} {
        continue
      }
      # out across the nearest edge
      set left [expr {$ox + (($fx1 - $d - $w - $ox) / $sw) * $sw}]
      set right [expr {$ox + (($fx2 + $d - $ox + $sw - 1) / $sw) * $sw}]
      set pushes [list [list [expr {$x2 - $fx1}] $left $y1] \
                       [list [expr {$fx2 - $x1}] $right $y1] \
                       [list [expr {$y2 - $fy1}] $x1 [expr {$fy1 - $d - $h}]] \
                       [list [expr {$fy2 - $y1}] $x1 [expr {$fy2 + $d}]]]
      # the nearest way out that does not lead into another fence
      foreach push [lsort -integer -index 0 $pushes] {
        lassign $push depth x y
        set clear [expr {$x >= [$core xMin] && $x + $w <= [$core xMax] && $y >= [$core yMin] && $y + $h <= [$core yMax]}]
        foreach other $boxes {
          lassign $other ox1 oy1 ox2 oy2
          if {$x + $w > $ox1 && $x < $ox2 && $y + $h > $oy1 && $y < $oy2} {
            set clear 0
            break
          }
        }
        if {$clear} {
          break
        }
      }
      $inst setPlacementStatus PLACED
      $inst setLocation $x $y
      lappend moved $inst
      break
    }
  }
  return $moved
}

proc is_tree_buffer {inst} {
  expr {[$inst getSourceType] eq "TIMING" && [string match clkbuf* [$inst getName]]}
}

# the buffers of a tree, and its nets that drive no tree buffer
proc tree {root} {
  set buffers {}
  set leaves {}
  set work [list [[ord::get_db_block] findNet $root]]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set below {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
        lappend below [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    if {[llength $below]} {
      lappend work {*}$below
    } else {
      lappend leaves $net
    }
  }
  list $buffers $leaves
}

# register clock pins below a net, through tree buffers, cluster buffers and gates
proc register_pins {net} {
  set pins {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match clkload* [$inst getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      set below [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$below ne "NULL" && ([string match ICG* [$master getName]] || [$below getSigType] eq "CLOCK")} {
        lappend work $below
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set pin [get_pins $pin]
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}
