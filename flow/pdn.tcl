read_db $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, fed from the M8 and M9 mesh, whose M9 straps are the block's supply pins
set pitch $::env(STRAP_PITCH)
set mesh_pitch $::env(MESH_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.4 -pitch $mesh_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch $mesh_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays here break the kit's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: dense M5 straps across their M4 supply pins, then their own M6 and M7 straps
# up to the mesh, since a 2.5 mW macro on the core straps alone drops too far
define_pdn_grid -name sram -macro -cells {fakeregfile_64x64 fakeregfile_128x64} -voltage_domains CORE \
  -orient {R0 MY} -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
if {$::env(SRAM_M6_PITCH) > 0} {
  add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(SRAM_M6_PITCH) -offset 0.5
}
if {$::env(SRAM_M7_PITCH) > 0} {
  add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.192 -pitch $::env(SRAM_M7_PITCH) -offset 0.5
  add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid sram -layers {M7 M8}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.rpt
}

# check_power_grid sees only what is on the supply nets, so look for pins left off them
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "[$inst getName] [[$term getMTerm] getName] is on no supply net"
    }
  }
}

write_db $::env(OUTPUT)
