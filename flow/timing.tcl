source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# One corner (the slow Liberty) unless FAST_CORNER is 1: then the fast Liberty is read for a
# second corner, FF, so that hold is judged and repaired where it is tightest (FF) without
# losing setup at SS. define_corners must come before the first Liberty.
if {[info exists ::env(FAST_CORNER)] && $::env(FAST_CORNER)} {
  define_corners SS FF
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner FF $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# A pattern that matches nothing leaves a crossing or a port unbounded without an error,
# so every warning of that kind stops the flow.
utl::teeStringBegin
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects|ignored|unknown).*$} $sdc_messages]
if {[llength $unmatched]} {
  error "constraints that match nothing:\n[join $unmatched \n]"
}

source $::env(FLOW_DIR)/layer_rc.tcl

# Hold repair may use the kit's hold buffers (HB*, barred elsewhere by the *xp* pattern of
# DONT_USE_CELLS); at FF a BUFx2 gives about 10 ps of delay.
proc repair_hold {margin args} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $::env(HOLD_CELLS)
}

# worst and total slack of each corner that is loaded, for the logs
proc report_corners {when} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set line "$when, $name:"
    foreach side {max min} {
      append line [format " %s WNS %.1f ps TNS %.1f ps" [dict get {max setup min hold} $side] \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
    utl::report $line
  }
}
