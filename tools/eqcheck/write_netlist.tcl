# ============================================================================
# write_netlist.tcl : placed netlist without scan outputs, for eqcheck
# ============================================================================
# Environment: IN_DB (placed database), OUT_NETLIST (Verilog to write)

read_db $env(IN_DB)

# The RTL ties scan_out low and the chains drive it here, so the port goes
# from both designs and its nets stay as wires.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $env(OUT_NETLIST)
