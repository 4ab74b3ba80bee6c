source $::env(FLOW_DIR)/cts_lib.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/timing.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(CLOCK_MIN_LAYER)-$::env(MAX_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set regions {upper elbow inner outer}
set lanes {0 1 2 3}

# Gate clones and cluster buffers added loads on the enables and test enables.
estimate_parasitics -placement
repair_design

# trees
# The region nets and the lane and APB ports are the roots. Gated nets are left out, so
# each gate drives its own small cluster.
set roots [list apb_clk]
foreach region $regions {
  lappend roots core_clk_$region
}
foreach lane $lanes {
  lappend roots rx${lane}_clk
}
clock_tree_synthesis -clk_nets $roots -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(TREE_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(TREE_CLUSTER_DIAMETER) -apply_ndr none
foreach region $regions {
  [[[$block findNet core_clk_$region] getFirstOutput] getInst] setPlacementStatus PLACED
}

# every register, gate and cluster buffer keeps its clock
set open {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" && [string match *_clk_leaf* [$inst getName]]} {
    set pin [$inst findITerm A]
  }
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend open [$inst getName]
  }
}
if {[llength $open]} {
  error "the tree builder left [llength $open] clock pins open, such as [lindex $open 0]"
}

# root nets
# The trunk and the top net of every tree get double width and spacing by a rule of our own,
# because repair after the tree stops with ODB-0445 on the tree builder's rule.
create_ndr -name clock_root -width {*2} -spacing {*2}
set root_nets {}
foreach net [$block getNets] {
  if {[string match core_clk_trunk* [$net getName]] || [string match clknet_0_* [$net getName]]} {
    lappend root_nets [$net getName]
  }
}
foreach net [concat $roots $root_nets] {
  assign_ndr -ndr clock_root -net $net
}
utl::report "clock_root rule on [llength [concat $roots $root_nets]] nets"

# The same rule on every inner net of the core_clk region trees (a net that drives a tree
# buffer). In the routed build of runs/routed_repair.rst the latest core_clk registers sat
# behind the elbow's level-2 nets: 200 to 230 um of M4 and M5 with 100 to 130 cuts for 16 to
# 24 sinks, about 5.3 kohm in all (3.8 kohm of wire), and 72 ps against 12 ps estimated. A
# double width halves the wire's part; the estimate counts it as well. Leaf nets keep the
# default rule: the slow ones there were detours on crowded M2 and M3, which double spacing
# would crowd further. Only where detailed routing keeps the rule (ROUTE_CLOCK_NDR 1), so
# that the tree is balanced on the widths that will be routed: at double width the router
# left Rect Only violations on M4 and M5 of these nets that it did not clear
# (flow/settings.mk).
set inner_nets {}
foreach region [expr {$::env(ROUTE_CLOCK_NDR) ? $regions : {}}] {
  lassign [tree core_clk_$region] buffers leaves
  foreach net [concat [list [$block findNet core_clk_$region]] [lmap buffer $buffers {[$buffer getFirstOutput] getNet}]] {
    if {$net ni $leaves && [$net getNonDefaultRule] eq "NULL"} {
      lappend inner_nets [$net getName]
    }
  }
}
foreach net $inner_nets {
  assign_ndr -ndr clock_root -net $net
}
utl::report "clock_root rule on [llength $inner_nets] inner nets of the region trees"
estimate_parasitics -placement

# lane trees stay in the fence of their registers
foreach lane $lanes {
  lassign [tree rx${lane}_clk] buffers leaves
  set fence NULL
  foreach iterm [[lindex $leaves 0] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getRegion] ne "NULL"} {
      set fence [[$iterm getInst] getRegion]
      break
    }
  }
  foreach inst $buffers {
    if {$fence ne "NULL" && [$inst getRegion] eq "NULL"} {
      join_fence $fence $inst
    }
  }
}

# SRAM clock pins
# Each pin is fed from the nearest leaf net that feeds no other SRAM yet, so it is clocked
# one cluster stage ahead of the registers around it, which helps the hold time at its
# inputs. A core_clk pin gets a buffer of its own beside it, a sibling of that leaf net's
# tree buffer: hung on the leaf net itself, the pin sat at the far end of up to 70 um of
# wire, and in the routed frozen RTL the registers on such a net came 93 ps later than the
# placement estimate while the pin saw 180 ps of slew. The lane clocks' pins stay on their
# leaf nets, since a buffer beside the SRAM would stand outside the lane's fence.
set taken {}
set sram_buffer [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {rclk wclk} {
    set root [[odb::dbStringProperty_find $inst clock_$pin_name] getValue]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [lindex [tree $root] 1] {
      if {[$net getName] in $taken} {
        continue
      }
      lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    set net [lindex $best 1]
    lappend taken [$net getName]
    set leaf_driver [[$net getFirstOutput] getInst]
    if {[string match core_clk_* $root] && [is_tree_buffer $leaf_driver]} {
      set name sram_clk_buf$sram_buffers
      set buffer [odb::dbInst_create $block $sram_buffer $name]
      $buffer setSourceType TIMING
      # left of the pin, which is on the macro's left edge; legalization finds the site
      set width [$sram_buffer getWidth]
      set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
      $buffer setLocation [expr {$x - $halo - 2 * $width}] [expr {$y - [$sram_buffer getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set own [odb::dbNet_create $block sram_clk$sram_buffers]
      $own setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
      [$buffer findITerm Y] connect $own
      $iterm connect $own
      incr sram_buffers
      utl::report [format "%s/%s gets %s beside it, fed like %s, %.1f um away" [$inst getName] $pin_name \
        $name [$net getName] [ord::dbu_to_microns [lindex $best 0]]]
    } else {
      $iterm connect $net
      utl::report [format "%s/%s hangs on %s, %.1f um away" [$inst getName] $pin_name [$net getName] \
        [ord::dbu_to_microns [lindex $best 0]]]
    }
  }
}
utl::report "$sram_buffers SRAM clock buffers"
estimate_parasitics -placement
write_db $::env(OUTPUT)
