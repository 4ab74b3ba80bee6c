source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set regions {upper elbow inner outer}
set delay_master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]

# a delay buffer right ahead of the buffer that drives a region's net
proc add_delay {region} {
  global block delay_master pads
  set driver [[[$block findNet core_clk_$region] getFirstOutput] getInst]
  set input [$driver findITerm A]
  set feed [$input getNet]
  set name core_clk_${region}_delay[llength $pads($region)]
  set delay [odb::dbInst_create $block $delay_master $name]
  $delay setSourceType TIMING
  $delay setLocation {*}[$driver getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  lappend pads($region) $name
}

proc remove_delay {region} {
  global block pads
  set driver [[[$block findNet core_clk_$region] getFirstOutput] getInst]
  set delay [$block findInst [lindex $pads($region) end]]
  set net [[$delay findITerm Y] getNet]
  set feed [[$delay findITerm A] getNet]
  [$driver findITerm A] disconnect
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  [$driver findITerm A] connect $feed
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  set pads($region) [lrange $pads($region) 0 end-1]
}

# trunk balance
# Delay buffers ahead of the buffer that drives each region's net hold the mean register
# latency of every region within half a delay buffer of the slowest region's, which gets
# none. The step of each region is measured after its first change, and the target is
# measured again each round, because the delay buffers also unload the trunk.
foreach region $regions {
  set region_pins($region) [register_pins [$block findNet core_clk_$region]]
  set pads($region) {}
  set step($region) $::env(DELAY_BUFFER_PS)
}
for {set round 1} {$round <= 6} {incr round} {
  set means {}
  foreach region $regions {
    dict set means $region [mean_latency $region_pins($region)]
  }
  if {$round > 1} {
    foreach region $regions {
      set moved [expr {[llength $pads($region)] - $before_pads($region)}]
      set change [expr {[dict get $means $region] - $before_mean($region)}]
      if {$moved != 0 && $change / $moved > 2.0} {
        set step($region) [expr {$change / $moved}]
      }
    }
  }
  set target 0.0
  foreach region $regions {
    if {![llength $pads($region)]} {
      set target [expr {max($target, [dict get $means $region])}]
    }
  }
  set changed 0
  foreach region $regions {
    set short [expr {$target - [dict get $means $region]}]
    set count [expr {int(round($short / $step($region)))}]
    set count [expr {max($count, -[llength $pads($region)])}]
    utl::report [format "balance round %d: %s mean %.1f ps, %.1f ps short, step %.1f ps, %+d buffers" \
      $round $region [dict get $means $region] $short $step($region) $count]
    set before_pads($region) [llength $pads($region)]
    set before_mean($region) [dict get $means $region]
    for {set pad 0} {$pad < $count} {incr pad} {
      add_delay $region
    }
    for {set pad 0} {$pad < -$count} {incr pad} {
      remove_delay $region
    }
    if {$count != 0} {
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

legalize
check_placement -verbose
estimate_parasitics -placement
foreach region $regions {
  utl::report [format "core_clk %s: %d registers, %d delay buffers, mean latency %.1f ps" \
    $region [llength $region_pins($region)] [llength $pads($region)] [mean_latency $region_pins($region)]]
}
write_db $::env(OUTPUT)
