# Netlist of the final layout

read_db $::env(VIEWS_ODB)

# Taps, fill and decap have no signal pins and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
    if {![llength $signals]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST)
