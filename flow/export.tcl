# DEF for sign-off and the checks, or the netlist for the equivalence check. Environment: ODB, then DEF or NETLIST.
read_db $env(ODB)

if {[info exists env(DEF)]} {
  write_def $env(DEF)
}

# the scan outputs are not part of the function, so the netlist for the equivalence check goes without them
if {[info exists env(NETLIST)]} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_verilog -remove_cells {TAPCELL*} $env(NETLIST)
}
