# Pin access of the transition banks, ahead of global routing

set block [ord::get_db_block]

# Banks turned to E or FW
set lying {}
set block_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend block_banks $inst
  }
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

# Strip obstructions
# The derived abstract clears the 0.1 um strip along each bank's pin edge on
# M1 to M4, but a real bank has metal there. M1 to M3 are kept out of the strip
# by obstructions, so that only M4, the pins' layer, enters it.
set tech [ord::get_db_tech]
set strips 0
foreach inst $block_banks {
  set box [$inst getBBox]
  set pins_box {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set b [$iterm getBBox]
    if {$pins_box eq ""} {
      set pins_box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $pins_box x0 y0 x1 y1
      set pins_box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
  }
  lassign $pins_box px0 py0 px1 py1
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  if {$px0 == $bx0} {
    set strip [list $bx0 $by0 [expr {$bx0 + $clearance}] $by1]
  } elseif {$px1 == $bx1} {
    set strip [list [expr {$bx1 - $clearance}] $by0 $bx1 $by1]
  } elseif {$py0 == $by0} {
    set strip [list $bx0 $by0 $bx1 [expr {$by0 + $clearance}]]
  } elseif {$py1 == $by1} {
    set strip [list $bx0 [expr {$by1 - $clearance}] $bx1 $by1]
  } else {
    error "bank_access.tcl: the pins of [$inst getName] lie on no edge of the bank"
  }
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
    incr strips
  }
}
puts "Bank access: $strips strip obstructions on M1 to M3"
