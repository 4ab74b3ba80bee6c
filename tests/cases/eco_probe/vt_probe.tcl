# Probe block: repair_timing with threshold swaps only (-sequence vt_swap) changes masters
# within their footprint. The SL LEF is added to the routed block, which has R cells only.
read_db $::env(INPUT)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach vt {RVT SLVT} {
  foreach f [glob $::env(PLATFORM_DIR)/lib/NLDM/*${vt}_FF_nldm*] { read_liberty $f }
}
create_clock -name c -period 0.25 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
report_wns
set_routing_layers -signal M2-M7
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_last_gasp -max_passes 2
report_wns
set n 0; set other 0
foreach inst [$block getInsts] {
  set a [dict get $before [$inst getName]]; set b [[$inst getMaster] getName]
  if {$a ne $b} { regsub {_ASAP7_75t_(L|R|SL)$} $a {} fa; regsub {_ASAP7_75t_(L|R|SL)$} $b {} fb; if {$fa eq $fb} {incr n} else {incr other; puts "other: $a -> $b"} }
}
puts "probe: $n threshold swaps, $other other changes, [llength [$block getInsts]] cells"
