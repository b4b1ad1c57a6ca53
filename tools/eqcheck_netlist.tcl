# The scan outputs are stitched in layout and have no RTL, so a copy of the
# netlist leaves them out for the equivalence check.
read_db $::env(EQ_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(EQ_NETLIST)
