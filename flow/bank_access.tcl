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
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
}
puts "Bank access: [llength $lying] lying banks, $pins signal pins"

# Access windows of the lying pins
# A lying pin takes a VIA45 whose 46 nm M4 pad overhangs it along the edge,
# and the LEF's M4 area rule of 0.002 um2 then needs 84 nm of wire on the
# 24 nm track, up to 60 nm past the pin. The router keeps the wide-metal
# spacing of 72 nm from a routing obstruction, so each window reaches 140 nm
# past the pin. Windows of 60 and 100 nm left spacing and area violations.
set window [expr {round(0.14 * [$block getDbUnitsPerMicron])}]

# Fence at the upright pins
# A wire that ends on an upright pin must keep its end-of-line keepout clear of
# the obstruction, and OpenROAD's checker measures that keepout 48 nm along
# the edge from the wire. It also keeps 72 nm from an obstruction wider than
# 24 nm, so closing the whole strip up to the pins gave two markers a pin, as
# did gaps of 25 and 36 nm. An upright bank gets a fence only as deep as its
# pins, open 60 nm either side of each. The wire of a next track would come
# within 12 nm of the fence there, so it stays out.
set keepout_side [expr {round(0.06 * [$block getDbUnitsPerMicron])}]

# Strip obstructions
# The derived abstract clears the 0.1 um strip along each bank's pin edge on
# M1 to M4, but a real bank has metal there. M1 to M3 are closed over the whole
# strip. M4 is closed by the fence at the upright banks and over the whole strip
# but the windows at the lying banks, so the strip holds only what the access
# of each pin needs.
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set strips 0
foreach inst $block_banks {
  set box [$inst getBBox]
  set bank_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend bank_pins [$iterm getBBox]
    }
  }
  set px0 [tcl::mathfunc::min {*}[lmap b $bank_pins {$b xMin}]]
  set py0 [tcl::mathfunc::min {*}[lmap b $bank_pins {$b yMin}]]
  set px1 [tcl::mathfunc::max {*}[lmap b $bank_pins {$b xMax}]]
  set py1 [tcl::mathfunc::max {*}[lmap b $bank_pins {$b yMax}]]
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  if {$px0 == $bx0} {
    set side west
    set strip [list $bx0 $by0 [expr {$bx0 + $clearance}] $by1]
  } elseif {$px1 == $bx1} {
    set side east
    set strip [list [expr {$bx1 - $clearance}] $by0 $bx1 $by1]
  } elseif {$py0 == $by0} {
    set side south
    set strip [list $bx0 $by0 $bx1 [expr {$by0 + $clearance}]]
  } elseif {$py1 == $by1} {
    set side north
    set strip [list $bx0 [expr {$by1 - $clearance}] $bx1 $by1]
  } else {
    error "bank_access.tcl: the pins of [$inst getName] lie on no edge of the bank"
  }
  foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
    incr strips
  }

  # Open stretches along the edge
  lassign $strip sx0 sy0 sx1 sy1
  set openings {}
  foreach pin $bank_pins {
    switch -- $side {
      west {
        set sx1 [$pin xMax]
        lappend openings [list [expr {[$pin yMin] - $keepout_side}] [expr {[$pin yMax] + $keepout_side}]]
      }
      east {
        set sx0 [$pin xMin]
        lappend openings [list [expr {[$pin yMin] - $keepout_side}] [expr {[$pin yMax] + $keepout_side}]]
      }
      default {
        lappend openings [list [expr {[$pin xMin] - $window}] [expr {[$pin xMax] + $window}]]
      }
    }
  }

  # M4 between the openings
  set start [expr {$side in {west east} ? $by0 : $bx0}]
  set end [expr {$side in {west east} ? $by1 : $bx1}]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening low high
    if {$low > $start} {
      if {$side in {west east}} {
        odb::dbObstruction_create $block $m4 $sx0 $start $sx1 $low
      } else {
        odb::dbObstruction_create $block $m4 $start $sy0 $low $sy1
      }
      incr strips
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < $end} {
    if {$side in {west east}} {
      odb::dbObstruction_create $block $m4 $sx0 $start $sx1 $end
    } else {
      odb::dbObstruction_create $block $m4 $start $sy0 $end $sy1
    }
    incr strips
  }
}
puts "Bank access: $strips strip obstructions on M1 to M4, lying pins' windows [expr {double($window) / [$block getDbUnitsPerMicron]}] um each side"
