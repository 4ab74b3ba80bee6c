# Clock balance on routed parasitics, for the repair rounds (eco.tcl, ECO step "skew").
# The tree stage balances on placement parasitics, and on the routed frozen RTL the
# extracted core_clk arrivals spread 139.3 ps against 72.1 ps estimated (runs/tree_rework.rst).
# Each group of registers behind one driver (a cluster buffer or a clock gate) whose mean
# arrival lies more than WINDOW ps before the mean of all registers of CLOCK gets delay
# buffers ahead of that driver, about STEP ps each, at most LIMIT. Late groups are only
# reported: a delay cannot make them earlier. Arrivals are the late ones of the slowest
# corner loaded, since the early ones of a second corner would mix in.
proc pad_early_clock_groups {clock window step limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(DELAY_BUFFER)]
  set groups {}
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] * 1.0}]
    dict lappend groups [[$driver getInst] getName] $arrival
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "pad_early_clock_groups: no register of $clock"
  }
  set mean [expr {$sum / $count}]
  set padded 0
  set added 0
  set serial 0
  set late 0
  dict for {name arrivals} $groups {
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$group_mean > $mean + $window} {
      incr late
      continue
    }
    set short [expr {$mean - $window - $group_mean}]
    if {$short <= 0} {
      continue
    }
    set buffers [expr {min($limit, int(ceil($short / $step)))}]
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set feed [$input getNet]
    $input disconnect
    for {set index 0} {$index < $buffers} {incr index} {
      # names stay unique over several calls
      while {[$block findInst eco_skew_buf$serial] ne "NULL" || [$block findNet eco_skew_net$serial] ne "NULL"} {
        incr serial
      }
      set buffer [odb::dbInst_create $block $master eco_skew_buf$serial]
      $buffer setSourceType TIMING
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_skew_net$serial]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
    }
    $input connect $feed
    incr padded
    incr added $buffers
  }
  utl::report [format "pad_early_clock_groups: %s mean %.1f ps over %d registers; %d of %d groups padded with %d buffers, %d groups over %.0f ps late left alone" \
    $clock $mean $count $padded [dict size $groups] $added $late $window]
}
