source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
source $::env(FLOW_DIR)/layer_rc.tcl
# the corner's extracted SPEF of a routed database where one is given, else a placement estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source $::env(FLOW_DIR)/spef.tcl
  read_spef_strict $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The latency of a sink is taken midway between its early and late arrival, so that the
# derates of the SDC do not widen the skew. SRAM clock pins are left out, because they hang
# one stage early on purpose and are no register of the tree.
set report [open $::env(OUTPUT) w]
puts $report "corner $::env(CORNER)"
puts $report "parasitics $parasitics"
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocked 0
foreach clock [lsort $clocks] {
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    lappend latencies [expr {($late + $early) / 2.0}]
  }
  if {![llength $latencies]} {
    puts $report "clock $clock sinks 0 min 0 mean 0 max 0 skew 0 unclocked $unclocked"
    continue
  }
  incr clocked [llength $latencies]
  set latencies [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set low [lindex $latencies 0]
  set high [lindex $latencies end]
  puts $report [format "clock %s sinks %d min %.1f mean %.1f max %.1f skew %.1f unclocked %d" \
    $clock [llength $latencies] $low $mean $high [expr {$high - $low}] $unclocked]
}

# a register that no clock reaches is in no clock's list above
set registers 0
foreach pin [all_registers -clock_pins] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr registers
  }
}
puts $report "registers $registers clocked $clocked"

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  # fill and taps carry no logic, and the filler stage picks their flavour by space alone
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "slvt %.2f cells %d" [expr {100.0 * $slvt / $cells}] $cells]
close $report
