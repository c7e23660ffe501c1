# Verilog of a saved layout without the scan outputs, which the RTL ties low and the chains drive
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
source flow/write_netlist.tcl
