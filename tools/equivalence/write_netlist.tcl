# Netlist of a placed database, whole and without the scan outputs

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Taps, fillers and decaps have no function
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)

# The reference has no scan outputs, since the RTL ties them low and the
# chains drive them here. The ports go and their drivers stay on plain wires.
foreach bterm [$block getBTerms] {
  if {[string match "$::env(SCAN_OUTPUT)\\\[*\\\]" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(COMPARED_NETLIST)
