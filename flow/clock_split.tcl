# Clock nets whose routed slew at a register's clock pin is over LIMIT ps at the slowest
# corner loaded, for the repair rounds (eco.tcl, ECO step "clock_split"). On the routed
# frozen RTL, 14 clock pins had up to 127.9 ps of slew at TT (at most 60 ps in the sign-off's
# clocks check), and in the routed build of runs/routed_repair.rst the slowest clock-gate
# leaf net ran 138.7 um, mostly on M2 and M3 with 65 cuts, for 16 registers in two groups
# 17 um apart: a detour on crowded layers that the tree stage's placement estimate cannot
# see. Each such net's driver (a clock gate or a clock buffer) gets a twin with the same
# inputs, placed at the centroid of the half of the net's sinks that lies farther from the
# driver (split at the median along the wider side of the sinks' box); that half moves to
# the twin's own net. Nets with an SRAM clock pin are reported, not split.
proc split_slow_clock_nets {limit_ps max_nets} {
  set block [ord::get_db_block]
  set slow {}
  set worst 0.0
  set worst_all 0.0
  set pins_all 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_all [expr {max($worst_all, $slew)}]
    incr pins_all
    if {$slew > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict lappend slow [$net getName] [format "%s %.1f" [get_full_name $pin] $slew]
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  utl::report [format "clock split: %d register clock pins, worst slew %.1f ps; %d clock nets with pins over %.1f ps" \
    $pins_all $worst_all [dict size $slow] $limit_ps]
  # the worst MAX_NETS nets only; the others are reported
  set order [lsort -real -decreasing -index 1 [lmap {name pins} $slow {
    list $name [lindex [lsort -real -decreasing -index 1 $pins] 0 1]
  }]]
  foreach entry [lrange $order $max_nets end] {
    utl::report "clock split: [lindex $entry 0] (worst [lindex $entry 1] ps) beyond the first $max_nets, left"
  }
  set split 0
  foreach entry [lrange $order 0 [expr {$max_nets - 1}]] {
    set name [lindex $entry 0]
    set pins [dict get $slow $name]
    set net [$block findNet $name]
    set driver_term [$net getFirstOutput]
    if {$driver_term eq "NULL"} {
      utl::report "clock split: $name has no driving cell; left: [lindex $pins 0]"
      continue
    }
    set driver [$driver_term getInst]
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver_term} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
      lappend sinks $iterm
    }
    if {$macro || [llength $sinks] < 2} {
      utl::report "clock split: $name ([llength $sinks] sinks, SRAM pin $macro) left as it is: [lindex $pins 0]"
      continue
    }
    # split along the wider side of the sinks' box, at the median
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] - x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    lassign [$driver_term getAvgXY] - driver_x driver_y
    set driver_pos [expr {$axis == 1 ? $driver_x : $driver_y}]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap point $low {lindex $point $axis}]] / [llength $low]}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / [llength $high]}]
    set far [expr {abs($high_mean - $driver_pos) >= abs($low_mean - $driver_pos) ? $high : $low}]
    # the twin, its inputs on the driver's input nets
    # named as the plan stage names gate clones: the origin's name and _clone with a number
    regsub {_clone[0-9]+$} [$driver getName] {} origin
    set serial 0
    while {[$block findInst ${origin}_clone$serial] ne "NULL" || [$block findNet ${name}_split$serial] ne "NULL"} {
      incr serial
    }
    set twin [odb::dbInst_create $block [$driver getMaster] ${origin}_clone$serial]
    $twin setSourceType TIMING
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set own [odb::dbNet_create $block ${name}_split$serial]
    $own setSigType [$net getSigType]
    [$twin findITerm [[$driver_term getMTerm] getName]] connect $own
    set sum_x 0
    set sum_y 0
    foreach point $far {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $own
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    set master [$twin getMaster]
    $twin setLocation [expr {$sum_x / [llength $far] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $far] - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    incr split
    utl::report [format "clock split: %s (%d sinks, worst %s ps) gets %s for %d of them" $name \
      [llength $sinks] [lindex [lsort -real -decreasing -index 1 $pins] 0 1] [$twin getName] [llength $far]]
  }
  utl::report "clock split: $split nets split"
}
