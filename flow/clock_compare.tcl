# The clock arrival of every core_clk register pin of INPUT at the slow corner, under an
# estimate (ESTIMATE=placement, or global_route, which routes INPUT globally again) and,
# where SPEF names the database's extracted parasitics, under those too. One CSV row a pin:
# pin, region, estimate and extracted arrival in ps (the midpoint of early and late, as in
# clock_report.tcl). clock_compare.py sums the rows up.
# With RENAME_CELLS=1 the cells named like nets are renamed first, as the repair stage does
# before it extracts, so that the repair stage's SPEF of a routed database can be read.
# With NETS_OUTPUT, one CSV row a core_clk net: name, sinks, and the longest and mean stage
# delay from its driver's output to its sinks, estimated and extracted, in ps.
source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
if {[info exists ::env(RENAME_CELLS)] && $::env(RENAME_CELLS)} {
  source $::env(FLOW_DIR)/rename_cells.tcl
  rename_cells_like_nets
}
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

# the clock nets above the register pins: each net's driver and sinks, walking up to the port
proc clock_nets {pins} {
  set nets {}
  set todo $pins
  while {[llength $todo]} {
    set next {}
    foreach pin $todo {
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $net] || [dict exists $nets [get_full_name $net]]} {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      dict set nets [get_full_name $net] [list $driver [get_pins -of_objects $net -filter "direction == input"]]
      set cell [get_cells -quiet -of_objects $driver]
      if {[llength $cell]} {
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          if {[get_property $input lib_pin_name] in {A CLK}} {
            lappend next $input
          }
        }
      }
    }
    set todo $next
  }
  return $nets
}
proc stage_delays {nets} {
  set delays {}
  dict for {name record} $nets {
    lassign $record driver sinks
    set start [arrival $driver]
    set stages {}
    foreach sink $sinks {
      lappend stages [expr {[arrival $sink] - $start}]
    }
    dict set delays $name [list [llength $stages] [tcl::mathfunc::max {*}$stages] \
      [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]]
  }
  return $delays
}
set with_nets [expr {[info exists ::env(NETS_OUTPUT)] && $::env(NETS_OUTPUT) ne ""}]
if {$with_nets} {
  set nets [clock_nets $pins]
  set estimated_stages [stage_delays $nets]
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
if {$with_nets} {
  set extracted_stages [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [stage_delays $nets] : {}}]
  set out [open $::env(NETS_OUTPUT) w]
  puts $out "net,sinks,estimate_max,estimate_mean,extracted_max,extracted_mean"
  dict for {name record} $estimated_stages {
    lassign $record sinks longest mean
    set line [format "%s,%d,%.1f,%.1f" $name $sinks $longest $mean]
    if {[dict exists $extracted_stages $name]} {
      lassign [dict get $extracted_stages $name] - longest mean
      append line [format ",%.1f,%.1f" $longest $mean]
    } else {
      append line ",,"
    }
    puts $out $line
  }
  close $out
  utl::report "clock_compare: [dict size $estimated_stages] nets written to $::env(NETS_OUTPUT)"
}
