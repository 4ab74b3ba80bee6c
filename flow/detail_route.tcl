read_db $::env(INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_layers.tcl
route_layers

# The tree step can leave a clock-gate clone without its clock. Such a clone takes the
# clock net of the gate it was cloned from, and global routing adds the connection.
set block [ord::get_db_block]
set orphans {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    lappend orphans $inst
  }
}
if {[llength $orphans]} {
  global_route -start_incremental
  foreach inst $orphans {
    regsub {_clone[0-9]+$} [$inst getName] {} origin
    set source [$block findInst $origin]
    if {$source eq "NULL" || $source eq $inst} {
      error "[$inst getName] has no clock and no gate it was cloned from"
    }
    [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
    utl::report "clock of [$inst getName] taken from $origin"
  }
  global_route -end_incremental
}

# ROUTE_CLOCK_NDR=0 routes the clock root nets at the default rule instead of the
# double width and spacing that the tree stage gives them (see flow/settings.mk).
if {!$::env(ROUTE_CLOCK_NDR)} {
  set ndr_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ndr_nets
    }
  }
  utl::report "clock root rule taken off $ndr_nets nets for detailed routing"
}

source $::env(FLOW_DIR)/route_fill.tcl
route_and_fill 6_2_route
