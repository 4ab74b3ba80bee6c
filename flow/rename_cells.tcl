# A cell that shares its name with a net makes the Verilog netlist unreadable, and in a
# SPEF the net's inner nodes (net:N) then read as pins of the cell.
proc rename_cells_like_nets {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_cell
      utl::report "renamed cell $name to ${name}_cell"
    }
  }
}
