read_db $::env(INPUT)

# keep-out around every macro, for its pins' hold buffers and the macro grid's vias
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

write_db $::env(OUTPUT)
