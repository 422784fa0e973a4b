# ============================================================================
# write_netlist.tcl : logical netlist of a layout database
# ============================================================================

read_db $::env(EQUIV_DB)

# Taps, fill and end caps have no function to compare.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in $physical_types} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(EQUIV_NETLIST)
