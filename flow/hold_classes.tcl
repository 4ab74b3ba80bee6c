# Hold misses by the kind of pin they end on (SRAM input, scan input of a scan flop, output
# port, clock gate enable, other register input), with each kind's worst slack, and the worst path of each kind with its
# clock paths expanded, to show whether the miss is in the clock or in the data. Slack is
# in the Liberty's unit, ps.
proc report_hold_classes {corner {limit 100000}} {
  set worst {}
  set count {}
  set paths [find_timing_paths -path_delay min -scenes $corner -slack_max 0 \
    -group_path_count $limit -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      set kind port
    } else {
      set cell [get_property [$pin instance] ref_name]
      set port [get_property $pin lib_pin_name]
      if {[string match fakeregfile* $cell]} {
        set kind sram
      } elseif {[string match SDF* $cell] && $port eq "SI"} {
        set kind scan
      } elseif {[string match ICG* $cell]} {
        set kind gate
      } else {
        set kind data
      }
    }
    set slack [get_property $path slack]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $pin]]
    }
  }
  utl::report "hold misses at $corner: [llength $paths] endpoints"
  dict for {kind record} $worst {
    lassign $record slack pin
    utl::report [format "  %-5s %6d endpoints, worst %.1f ps at %s" $kind [dict get $count $kind] $slack $pin]
    report_checks -path_delay min -scenes $corner -to $pin -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1
  }
}
