# Hold misses that repair_timing -hold leaves (RSZ-0064, not all hold checks within margin),
# for the repair rounds (eco.tcl, ECO step "mend"). The routed build of
# runs/routed_repair.rst kept 9 of them at FF (-9.6 ps at worst, scan inputs behind late
# clocks) after a round that had left -21.1 ps. Each endpoint still under MARGIN ps of hold,
# on a cell's pin, with at least SETUP_FLOOR ps of setup slack, gets one of the kit's hold
# buffers (CELLS, shortest delay first) right ahead of that pin only; each pass takes the
# next longer cell where one pass was not enough, for at most as many passes as CELLS has.
# An endpoint at a port, or with less setup slack, is reported and left. Times are in the
# user's unit, ps.
proc mend_hold {margin setup_floor cells} {
  set serial 0
  set mended 0
  set left {}
  unset_dont_use $cells
  for {set pass 0} {$pass < [llength $cells]} {incr pass} {
    set cell [lindex $cells $pass]
    # pins and slacks first: an edit leaves the path objects dangling
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    set count 0
    foreach miss $misses {
      lassign $miss pin hold
      set name [get_full_name $pin]
      if {[$pin is_top_level_port]} {
        dict set left $name [format "hold %.1f ps at a port" $hold]
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_floor} {
        dict set left $name [format "hold %.1f ps, setup %.1f ps" $hold $setup]
        continue
      }
      dict unset left $name
      set block [ord::get_db_block]
      while {[$block findInst mend_hold$serial] ne "NULL" || [$block findNet mend_hold_net$serial] ne "NULL"} {
        incr serial
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name mend_hold$serial \
        -net_name mend_hold_net$serial
      incr count
      incr mended
    }
    utl::report [format "hold mend, pass %d: %d endpoints under %.1f ps, %d get %s" $pass [llength $misses] \
      $margin $count $cell]
    if {$count == 0} {
      break
    }
  }
  set_dont_use $cells
  dict for {name why} $left {
    utl::report "hold mend: left $name ($why)"
  }
  set still [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  set worst [expr {[llength $still] ? [get_property [lindex $still 0] slack] : "none"}]
  utl::report "hold mend: $mended hold buffers inserted, [llength $still] endpoints still under $margin ps\
    (worst $worst), [dict size $left] of them left for a port or setup"
}
