# Gate-level netlist of a database for the project's checks, without fill and decap cells

read_db $::env(NETLIST_DB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(NETLIST_OUT)
