read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square bounding box so that the L left beside the notch reaches the target
# utilization once the clock tree and repair have grown the cells by CELL_GROWTH.
# The L's core area is (S - 2m)^2 - (1 - x)(1 - y) S^2 for a side S and margin m.
set margin $::env(CORE_MARGIN)
set notch_x $::env(NOTCH_X)
set notch_y $::env(NOTCH_Y)
set core_target [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($::env(UTILIZATION) / 100.0)}]
set k [expr {1.0 - (1.0 - $notch_x) * (1.0 - $notch_y)}]
set side [expr {(4.0 * $margin + sqrt(16.0 * $margin * $margin - 4.0 * $k * (4.0 * $margin * $margin - $core_target))) / (2.0 * $k)}]
set grid 1.08
set side [expr {ceil($side / $grid) * $grid}]
set elbow_x [expr {round($notch_x * $side / $grid) * $grid}]
set elbow_y [expr {round($notch_y * $side / $grid) * $grid}]

set die [list 0 0 $side 0 $side $elbow_y $elbow_x $elbow_y $elbow_x $side 0 $side]
set core [list $margin $margin [expr {$side - $margin}] $margin [expr {$side - $margin}] [expr {$elbow_y - $margin}] \
  [expr {$elbow_x - $margin}] [expr {$elbow_y - $margin}] [expr {$elbow_x - $margin}] [expr {$side - $margin}] $margin [expr {$side - $margin}]]
utl::report [format "outline: %.2f um square, notch from x %.2f and y %.2f, cells %.0f um2, macros %.0f um2" \
  $side $elbow_x $elbow_y $cell_area $macro_area]
initialize_floorplan -die_area $die -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# transmit block notch: no cells and no wires of this block
set notch [list [expr {round($elbow_x * $dbu)}] [expr {round($elbow_y * $dbu)}] \
  [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

write_db $::env(OUTPUT)
