# Clock nets whose routed slew at a register's clock pin is over LIMIT ps at the slowest
# corner loaded, for the repair rounds (eco.tcl, ECO step "clock_split"). On the routed
# frozen RTL, 14 clock pins had up to 127.9 ps of slew at TT (at most 60 ps in the sign-off's
# clocks check), and in the routed build of runs/routed_repair.rst the slowest clock-gate
# leaf net ran 138.7 um, mostly on M2 and M3 with 65 cuts, for 16 registers in two groups
# 17 um apart: a detour on crowded layers that the tree stage's placement estimate cannot
# see. Each such net's driver (a clock gate or a clock buffer) gets a twin with the same
# inputs, placed at the centroid of the half of the net's sinks that lies farther from the
# driver (split at the median along the wider side of the sinks' box); that half moves to
# the twin's own net. Nets with an SRAM clock pin are reported, not split. The same split
# serves the core_clk nets of port registers that arrive late (port_register_clock_pins).
# The registers of CLOCK on port paths: the sign-off's port budgets count from their mean
# clock arrival, and hold each of them within 5% of the period of that mean (ASAP7). On the
# routed frozen RTL the egress output registers, on clock-gate leaf nets, stood up to 62.4 ps
# after it at SS, against 14 ps or less on the tree stage's placement estimate.
proc port_register_clock_pins {clock} {
  set insts {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set insts [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    # input ports are start points too
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      dict set insts [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[dict exists $insts [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock nets to split: those with a register clock pin over LIMIT ps of slew, and, where
# PORT_WINDOW is above 0, those with a port register of core_clk whose arrival lies more than
# PORT_WINDOW ps after the mean of all port registers. Late port nets come first; at most
# MAX_NETS nets in all.
proc split_slow_clock_nets {limit_ps max_nets {port_window 0} {buffer_limit_ps 0}} {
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
  # Where BUFFER_LIMIT is above 0, the inputs of the clock network's buffers and inverters
  # count too, against that limit. On the mended RTL's final database the inputs of six
  # core_clk_inner leaf buffers, on the far side of their driver's 22-sink net, stood at up to
  # 0.395 ns of slew (the kit's limit is 0.32 ns), where the register pins stay under 0.1 ns.
  if {$buffer_limit_ps > 0} {
    set buffers 0
    set worst_buffer 0.0
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
          continue
        }
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
          error "clock split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        incr buffers
        set worst_buffer [expr {max($worst_buffer, $slew)}]
        if {$slew > $buffer_limit_ps} {
          dict lappend slow [$net getName] [format "%s %.1f" [get_full_name $pin] $slew]
          incr over
        }
      }
    }
    utl::report [format "clock split: %d clock buffer inputs, worst slew %.1f ps; %d over %.1f ps" \
      $buffers $worst_buffer $over $buffer_limit_ps]
  }
  set late {}
  if {$port_window > 0} {
    set ports [port_register_clock_pins core_clk]
    if {![llength $ports]} {
      error "clock split: no port register of core_clk"
    }
    set arrivals [lmap pin $ports {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach pin $ports arrival $arrivals {
      if {$arrival > $mean + $port_window} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend late [$net getName] [format "%s %.1f" [get_full_name $pin] [expr {$arrival - $mean}]]
      }
    }
    utl::report [format "clock split: %d port registers of core_clk, mean arrival %.1f ps, latest %.1f ps after it; %d clock nets with port registers over %.1f ps after it" \
      [llength $ports] $mean [expr {$latest - $mean}] [dict size $late] $port_window]
  }
  # worst first; the nets beyond MAX_NETS are reported
  set order {}
  foreach kind {late slow} {
    foreach entry [lsort -real -decreasing -index 1 [lmap {name pins} [set $kind] {
      list $name [lindex [lsort -real -decreasing -index 1 $pins] 0 1]
    }]] {
      set name [lindex $entry 0]
      if {$kind eq "slow" && [dict exists $late $name]} {
        continue
      }
      lappend order [list $name [lindex $entry 1] $kind]
    }
  }
  foreach entry [lrange $order $max_nets end] {
    lassign $entry name figure kind
    utl::report "clock split: $name ($kind, worst $figure ps) beyond the first $max_nets, left"
  }
  set split 0
  foreach entry [lrange $order 0 [expr {$max_nets - 1}]] {
    lassign $entry name - kind
    set pins [dict get [set $kind] $name]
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
