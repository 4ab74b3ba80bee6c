# The clock arrival of every core_clk register pin of INPUT at the slow corner, under an
# estimate (ESTIMATE=placement, or global_route, which routes INPUT globally again) and,
# where SPEF names the database's extracted parasitics, under those too. One CSV row a pin:
# pin, region, estimate and extracted arrival in ps (the midpoint of early and late, as in
# clock_report.tcl). clock_compare.py sums the rows up.
source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
set block [ord::get_db_block]

# the region whose net a pin's clock passes through
proc region_of {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[regexp {^core_clk_(upper|elbow|inner|outer)$} [$net getName] - region]} {
      return $region
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

proc arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

switch $::env(ESTIMATE) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    source $::env(FLOW_DIR)/route_layers.tcl
    route_layers
    set_macro_extension 2
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  default {
    error "ESTIMATE is placement or global_route"
  }
}
set pins [all_registers -clock core_clk -clock_pins]
set rows {}
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend rows [list [get_full_name $pin] [region_of [$iterm getNet]] [arrival $pin]]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  source $::env(FLOW_DIR)/spef.tcl
  read_spef_strict $::env(SPEF)
}
set out [open $::env(OUTPUT) w]
puts $out "pin,region,estimate,extracted"
foreach pin $pins row $rows {
  lassign $row name region estimate
  set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [format %.1f [arrival $pin]] : ""}]
  puts $out [format "%s,%s,%.1f,%s" $name $region $estimate $extracted]
}
close $out
utl::report "clock_compare: [llength $pins] pins written to $::env(OUTPUT)"
