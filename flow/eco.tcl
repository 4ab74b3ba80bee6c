# One repair round on the routed database, in one mode (SDC_FILES), judged at the slow and
# the fast corner at once. The repair rounds and the closing round (eco.mk) run it with
# their own steps (ECO_STEPS). Wires stay where they are except on nets whose pins changed or
# moved; those lose their wires and get new guides, and eco_route.tcl routes them.
source $::env(FLOW_DIR)/cts_lib.tcl
source $::env(FLOW_DIR)/clock_skew.tcl
source $::env(FLOW_DIR)/clock_split.tcl
source $::env(FLOW_DIR)/hold_mend.tcl
source $::env(FLOW_DIR)/close_steps.tcl

# Two corners (FAST_CORNER=1 in timing.tcl): hold is repaired where it is tightest (FF)
# without losing the slow corner.
read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_layers.tcl
route_layers
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/rename_cells.tcl
rename_cells_like_nets

# routed parasitics from the kit's extraction rules
source $::env(FLOW_DIR)/cut_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
# A net that the repair changes has no parasitics until it is routed (EST-0027), so buffering
# a long net can fail (RSZ-0075). Placement estimates under the SPEF stop repair_design with
# EST-0104 (inconsistent parasitics state). Such a net gets a wire load model instead, fitted
# by fanout to the routed nets that hold buffers drive (wireload.py says why and how).
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
set wireload [file rootname $::env(SPEF)]_wireload.lib
exec python3 $::env(FLOW_DIR)/wireload.py $::env(SPEF) $wireload >@ stdout
# the model is found by its library's name, so one corner's read serves both (a second
# read only warns STA-1140, library already exists)
read_liberty -corner SS $wireload
set_wire_load_model -name routed_hold -library eco_wireload
proc report_round {when} {
  # cell swaps can leave the timer's worst slack stale (close_steps.tcl), so all arrivals
  # are found again first
  sta::arrivals_invalid
  report_corners $when
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
}
report_round before

source $::env(FLOW_DIR)/hold_classes.tcl
foreach corner {SS FF} {
  report_hold_classes $corner
}

# A cell's footprint: its master without the threshold tag. The kit's L, R and SL twins
# differ only in their implant layer (the LEFs have the same size, pins and obstructions
# otherwise), so a threshold swap leaves every wire valid.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}

# every cell and the pins of every net, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
# An incremental global route marks the nets of every swapped cell and takes their wires at
# its end, threshold swaps too (227 nets after 137 swaps on this block). A round of threshold
# swaps alone therefore runs without it, and every wire stays.
set thresholds_only [expr {[llength [lsearch -all -inline -not -regexp $::env(ECO_STEPS) {^vt}]] == 0}]
if {!$thresholds_only} {
  global_route -start_incremental
}
foreach step $::env(ECO_STEPS) {
  switch $step {
    skew {
      pad_early_clock_groups core_clk $::env(ECO_SKEW_WINDOW) $::env(DELAY_BUFFER_PS) $::env(ECO_SKEW_LIMIT)
    }
    clock_split {
      split_slow_clock_nets $::env(CLOCK_SPLIT_SLEW_PS) $::env(CLOCK_SPLIT_MAX_NETS) $::env(CLOCK_SPLIT_PORT_PS) \
        $::env(CLOCK_SPLIT_BUFFER_PS)
    }
    design { repair_design }
    setup {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
        -max_passes $::env(ECO_REPAIR_PASSES)
    }
    resize {
      # as "setup", but every buffer stays: port buffers and the hold cells of the earlier rounds
      repair_timing -setup -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN) \
        -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_REPAIR_PASSES)
    }
    unhold {
      unhold_setup_paths $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(UNHOLD_CELLS)
    }
    ports { buffer_bare_inputs [lindex $::env(BUFFER_CELL) 0] }
    vt_setup { vt_swap_paths max $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) }
    vt_hold { vt_swap_paths min $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) }
    slew {
      # as "design", with a margin (percent) on the slew and capacitance limits
      repair_design -slew_margin $::env(CLOSE_SLEW_MARGIN) -cap_margin $::env(CLOSE_SLEW_MARGIN)
    }
    vt {
      # threshold swaps only, so no cell moves and no wire changes (the last gasp would size)
      repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) \
        -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_REPAIR_PASSES)
    }
    hold {
      repair_hold $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
        -max_buffer_percent $::env(ECO_HOLD_BUFFER_PCT)
    }
    mend {
      mend_hold $::env(ECO_MEND_MARGIN) $::env(ECO_MEND_SETUP_FLOOR) $::env(MEND_CELLS)
    }
    default { error "unknown ECO step $step" }
  }
  report_round "after $step"
}

# Only new and resized cells may move, so every other cell (threshold swaps too) is locked
# while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the router keeps a net's old wires, so each net whose pins changed or moved loses them
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set record [dict get $before [$inst getName]]
      if {[lindex $record 1] ne [$inst getLocation]
          || [footprint [lindex $record 0]] ne [footprint [[$inst getMaster] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[footprint [lindex [dict get $before $name] 0]] ne [footprint $master]} {
    incr resized
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    incr swapped
  }
}
utl::report "eco: $added cells added, $resized resized, $swapped threshold swaps, $rerouted nets to reroute"
if {!$thresholds_only} {
  global_route -end_incremental -allow_congestion
}
write_db $::env(OUTPUT)
report_round "after legalization (placement estimates on the changed nets)"
