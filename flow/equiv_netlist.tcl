source flow/setup.tcl
read_layout $::env(EQUIV_STAGE)

# The scan outputs are not in the RTL's function, so the copy for the equivalence check leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
