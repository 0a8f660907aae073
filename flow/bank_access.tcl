# Pin access of the lying transition banks, ahead of global routing

set block [ord::get_db_block]

# Banks turned to E or FW
set lying {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [$inst getOrient] in {R270 MXR90}} {
    lappend lying $inst
  }
}

# Cleared pin strip
# The pins of a turned bank are reached only through a via whose pad runs
# along the pin edge. With the kit's abstract the router stops on every one of
# those pins, so a run that was not given the abstract from flow/bank_lef.tcl
# stops here with the reason.
set clearance [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set pins 0
foreach inst $lying {
  set master [$inst getMaster]
  foreach obstruction [$master getObstructions] {
    if {[$obstruction xMin] < $clearance} {
      error "bank_access.tcl: the obstruction of [$master getName] reaches its pin edge; give the flow the abstract from flow/bank_lef.tcl"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
}
puts "Bank access: [llength $lying] lying banks, $pins signal pins"
