# Steps of the closing round (eco.tcl, ECO_CLOSE_FUNC_STEPS), which starts from the repaired
# and routed database with its own extraction loaded, so that the nets it does not touch are
# judged on their wires. Times are in the user's unit, ps.

# A cell's footprint without the kit's threshold tag (the L, R and SL twins of a cell differ
# only in their implant layer).
proc close_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# "unhold": hold cells of the earlier rounds that lie on paths still missing setup by more
# than SETUP_MARGIN. The rounds placed them on wire-load estimates, and on this block some
# ended on long wires (an HB4xp67 driving 15 fF took 0.29 ns at SS). Each such cell steps
# down LADDER (longest delay first, a plain buffer last), one cell at a time, while the worst
# hold slack through its output stays at least HOLD_MARGIN at every loaded corner and its
# setup slack is still under SETUP_MARGIN; the step that breaks hold is taken back. Only the
# loaded mode is judged: the shift pass of the closing round follows.
proc unhold_setup_paths {setup_margin hold_margin ladder} {
  set rungs [lmap cell $ladder {close_footprint $cell}]
  unset_dont_use $ladder
  set changed 0
  set steps 0
  # a path freed of one cell can reveal the next worst path of its endpoint, through others
  for {set pass 0} {$pass < 10} {incr pass} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set master [get_property [$pin instance] ref_name]
        set rung [lsearch -exact $rungs [close_footprint $master]]
        if {$rung < 0 || $rung == [llength $ladder] - 1 || ![string match HB* $master]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {![dict exists $cells $name]} {
          dict set cells $name $slack
        }
      }
    }
    set before $steps
    foreach {name slack} [lsort -real -stride 2 -index 1 $cells] {
      set inst [get_cells $name]
      set out [get_pins $name/Y]
      set start [get_property $inst ref_name]
      set kept $start
      for {set next [expr {[lsearch -exact $rungs [close_footprint $start]] + 1}]} {$next < [llength $ladder]} {incr next} {
        if {[get_property $out slack_max] >= $setup_margin} {
          break
        }
        replace_cell $inst [lindex $ladder $next]
        if {[get_property $out slack_min] < $hold_margin} {
          replace_cell $inst $kept
          break
        }
        set kept [lindex $ladder $next]
        incr steps
      }
      if {$kept ne $start} {
        incr changed
        utl::report [format "unhold: %s %s -> %s, setup %.1f -> %.1f ps, hold %.1f ps" $name $start $kept \
          $slack [get_property $out slack_max] [get_property $out slack_min]]
      }
    }
    utl::report "unhold, pass $pass: [expr {[llength $cells] / 2}] hold cells on paths under $setup_margin ps of setup,\
      [expr {$steps - $before}] steps"
    if {$steps == $before} {
      break
    }
  }
  set_dont_use $::env(DONT_USE_CELLS)
  # After these swaps the timer's worst slack stayed stale (-493.1 ps against -79.5 ps by path
  # search on this block), and repair_timing starts from it: all arrivals are found again.
  sta::arrivals_invalid
  utl::report "unhold: $changed hold cells made shorter in $steps steps"
}

# "ports": every input port other than a clock that reaches a cell other than a buffer (the
# kit's BUF or HB cells) gets a buffer (BUFFER_CELL) of its own at the port, which then drives
# all the port's loads. The flow buffers input ports at placement, and a later repair took
# one of them out (scan_in[12] of the second repair met a scan flop's SI directly).
proc buffer_bare_inputs {cell} {
  set block [ord::get_db_block]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources [get_full_name $source] 1
    }
  }
  set added {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [dict exists $sources $port]} {
      continue
    }
    # as buffer_ports does, an input held by case analysis (scan_en and test_mode in either
    # mode) is left as it is
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports [string map {[ \[ ] \]} $port]]]] in {0 1}} {
      continue
    }
    set bare 0
    foreach term [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set loads [get_pins -of_objects [get_nets [string map {[ \[ ] \]} [$net getName]]] -filter "direction == input"]
    set first [lindex [$net getITerms] 0]
    set name port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_net
    # the new buffer drives the loads' net now; it goes to the port, and the legalization
    # that follows finds it a site
    set buffer NULL
    foreach term [[$first getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq "NULL" || $buffer eq [$first getInst]} {
      error "ports: no buffer found on $port after insert_buffer"
    }
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    utl::report "ports: [$buffer getName] ([[$buffer getMaster] getName]) at $port drives [llength $loads] pins"
    lappend added $port
  }
  utl::report "ports: [llength $added] input ports get a buffer: [join $added { }]"
}

# Threshold twins of a cell, slowest first (R, L, SL), as the block's masters.
proc close_vt_twins {master} {
  set base [close_footprint $master]
  set twins {}
  foreach tag {R L SL} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$tag]
    if {$twin ne "NULL"} {
      lappend twins [$twin getName]
    }
  }
  return $twins
}

# Cells with an output on the data part of the worst path of each endpoint that misses MARGIN
# at SIDE (max: setup, min: hold), with the endpoint's slack and the output pin; clock gates
# stay out.
proc close_path_cells {side margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    # the points run from the clock source; the data path starts at the startpoint
    set start [get_full_name [get_property $path startpoint]]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
    foreach pin [lrange $pins [expr {$first + 1}] end] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
      }
      if {![dict exists $cells $name]} {
        dict set cells $name [list $slack [get_full_name $pin]]
      }
    }
  }
  return $cells
}

# "vt_setup" and "vt_hold": threshold swaps only, so that no cell moves and every wire of the
# routed database stays. vt_setup takes cells on paths under SETUP_MARGIN of setup one twin
# faster while the worst hold slack through the cell's output stays at least HOLD_MARGIN;
# vt_hold takes cells on paths under HOLD_MARGIN of hold one twin slower while the setup
# slack through its output stays at least SETUP_MARGIN. Up to five passes each, as long as
# a pass swaps a cell.
proc vt_swap_paths {side setup_margin hold_margin} {
  set swaps 0
  for {set pass 0} {$pass < 5} {incr pass} {
    set cells [close_path_cells $side [expr {$side eq "max" ? $setup_margin : $hold_margin}]]
    set before $swaps
    foreach {name record} [lsort -real -stride 2 -index {1 0} $cells] {
      set inst [get_cells [string map {[ \[ ] \]} $name]]
      set out [get_pins [string map {[ \[ ] \]} [lindex $record 1]]]
      set master [get_property $inst ref_name]
      set twins [close_vt_twins $master]
      set at [lsearch -exact $twins $master]
      set next [expr {$side eq "max" ? $at + 1 : $at - 1}]
      if {$at < 0 || $next < 0 || $next >= [llength $twins]} {
        continue
      }
      set setup [get_property $out slack_max]
      set hold [get_property $out slack_min]
      replace_cell $inst [lindex $twins $next]
      if {$side eq "max"} {
        set kept [expr {[get_property $out slack_min] >= $hold_margin && [get_property $out slack_max] > $setup}]
      } else {
        set kept [expr {[get_property $out slack_max] >= $setup_margin && [get_property $out slack_min] > $hold}]
      }
      if {$kept} {
        incr swaps
      } else {
        replace_cell $inst $master
      }
    }
    utl::report "vt $side, pass $pass: [expr {[llength $cells] / 2}] cells on paths under margin,\
      [expr {$swaps - $before}] swapped"
    if {$swaps == $before} {
      break
    }
  }
  sta::arrivals_invalid
  utl::report "vt $side: $swaps threshold swaps"
}
