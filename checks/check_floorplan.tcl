# Floorplan and scan targets on the placed design (ODB_FILE, or DEF_FILE with the flow's LEF variables)

set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Corners of a polygon, without the closing repeat. Some builds return the
# points as a list of pairs, others as a vector of point objects.
proc polygon_corners {polygon} {
  set points [$polygon getPoints]
  if {[llength [lindex $points 0]] == 2} {
    set corners $points
  } else {
    set corners {}
    for {set i 0} {$i < [$points size]} {incr i} {
      set point [$points get $i]
      lappend corners [list [$point getX] [$point getY]]
    }
  }
  if {[llength $corners] > 1 && [lindex $corners 0] eq [lindex $corners end]} {
    set corners [lrange $corners 0 end-1]
  }
  return $corners
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Database
if {[info exists ::env(DEF_FILE)]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The die must be an L: a bounding box of 1.2 to 1 less its northeast notch,
# 40% of the width by 45% of the height.
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width [expr {double($die_x1 - $die_x0)}]
set height [expr {double($die_y1 - $die_y0)}]
set corners [polygon_corners [$block getDieAreaPolygon]]
set inner {}
foreach corner $corners {
  lassign $corner x y
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    lappend inner $corner
  }
}
set is_l [expr {[llength $corners] == 6 && [llength $inner] == 1}]
if {$is_l} {
  lassign [lindex $inner 0] notch_x notch_y
} else {
  set notch_x $die_x1
  set notch_y $die_y1
}
set aspect [expr {$width / $height}]
set notch_width_share [expr {($die_x1 - $notch_x) / $width}]
set notch_height_share [expr {($die_y1 - $notch_y) / $height}]
verdict outline [expr {$is_l && abs($aspect - 1.2) < 0.01 && abs($notch_width_share - 0.40) < 0.005 \
    && abs($notch_height_share - 0.45) < 0.005}] \
  [format "%d corners, %.2f x %.2f um (%.3f to 1), notch %.1f%% of the width by %.1f%% of the height" \
    [llength $corners] [um $width] [um $height] $aspect [expr {100 * $notch_width_share}] [expr {100 * $notch_height_share}]]
set notch [list $notch_x $notch_y $die_x1 $die_y1]

# Core area of the L
# The core keeps its margin along the notch as along the die's edges, so the
# notch of the core is the die's, moved by the east and north margins.
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_notch [list [expr {$notch_x - ($die_x1 - $core_x1)}] [expr {$notch_y - ($die_y1 - $core_y1)}] \
  $core_x1 $core_y1]
lassign $core_notch core_notch_x core_notch_y
set core_area [expr {([um $core_x1] - [um $core_x0]) * ([um $core_y1] - [um $core_y0]) \
  - ([um $core_x1] - [um $core_notch_x]) * ([um $core_y1] - [um $core_notch_y])}]
set stray_rows 0
set row_area 0.0
foreach row [$block getRows] {
  set box [corners [$row getBBox]]
  lassign $box x0 y0 x1 y1
  set row_area [expr {$row_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
  if {[overlaps $box $core_notch] || $x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    incr stray_rows
  }
}
verdict core_area [expr {$stray_rows == 0 && $core_area > 0}] \
  [format "L core %.1f um2, rows cover %.1f um2 around the macros, %d rows outside the L" \
    $core_area $row_area $stray_rows]

# Utilization
# Cells and macros over the L, with taps, end caps and fill left out. The
# floorplan is sized for 53%, and placement then sizes, removes and adds
# buffers, so three points either way are accepted.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - 53.0) <= 3.0}] \
  [format "%.1f%% (cells %.1f um2, macros %.1f um2), target 53%% within 3 points" \
    $utilization $cell_area $macro_area]

# Notch keep-out
# No row, pin, macro, fixed cell or supply wire may lie in the notch. Global
# placement leaves a few cells in blocked areas, which detailed placement then
# moves into rows, so movable cells are only counted here.
set intruders {}
set strays 0
foreach row [$block getRows] {
  if {[overlaps [corners [$row getBBox]] $notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [corners [$inst getBBox]] $notch]} {
    if {[$inst getPlacementStatus] in {PLACED UNPLACED SUGGESTED} && ![[$inst getMaster] isBlock]} {
      incr strays
    } else {
      lappend intruders "instance [$inst getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [corners $box] $notch]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps [corners $wire] $notch]} {
        lappend intruders "supply wire of [$net getName]"
        break
      }
    }
  }
}
verdict notch [expr {[llength $intruders] == 0}] \
  [format "x %.2f to %.2f, y %.2f to %.2f: %s, %d movable cells still to legalize" \
    [um $notch_x] [um $die_x1] [um $notch_y] [um $die_y1] \
    [expr {[llength $intruders] ? "[llength $intruders] objects, first [lrange $intruders 0 4]" : "empty"}] $strays]

# Pin sides
# Streams enter on the west edge. Clocks, resets and scan enter on the south.
set misplaced {}
set west 0
set south 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match {[sm]_axis_*} $name]} {
    set side west
  } elseif {[regexp {^(clk_|rst_|scan_)} $name]} {
    set side south
  } else {
    lappend misplaced "$name (no side planned)"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [corners $box]
    }
  }
  if {[llength $boxes] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$side eq "west" && $x0 == $die_x0} {
      incr west
    } elseif {$side eq "south" && $y0 == $die_y0} {
      incr south
    } else {
      lappend misplaced "$name (not on the $side edge)"
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
  "$west on the west edge, $south on the south edge[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 7]" : ""}]"

# Macro orientation
# Every macro keeps the cells' gate direction, so only N, FN, S and FS are
# allowed, for all 14 macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_orientation [expr {[llength $macros] == 14 && [llength $turned] == 0}] \
  "[llength $macros] macros[expr {[llength $turned] ? ", turned through 90 degrees: [lrange $turned 0 7]" : ", all N, FN, S or FS"}]"

# Bank row
# The eight banks stand upright (N or FN) with read data at the bottom, in
# one row west of the notch, their tops within one M4 track below the core's
# top edge. Sorted west to east they pair FN and N face to face around a
# channel, and the pairs stand back to back with no rows between them. Each
# channel carries its own M5 pair of both supplies over its rows, and the
# streams' pins stay below the row.
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set row_faults {}
set channels {}
set index 0
foreach inst $banks {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  set read_y 0.0
  set address_y 0.0
  set reads 0
  set addresses 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0}]
    if {[string match {rd_out*} $pin]} {
      set read_y [expr {$read_y + $y}]
      incr reads
    } elseif {[string match {addr_in*} $pin]} {
      set address_y [expr {$address_y + $y}]
      incr addresses
    }
  }
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend row_faults "[$inst getName] is [$inst getOrient], [expr {$index % 2 ? "N" : "FN"}] expected"
  }
  if {$reads == 0 || $addresses == 0 || $read_y / $reads >= $address_y / $addresses} {
    lappend row_faults "[$inst getName] read data not at the bottom"
  }
  if {$y1 > $core_y1 || $core_y1 - $y1 > $track} {
    lappend row_faults [format "%s top at y %.3f, core top %.3f" [$inst getName] [um $y1] [um $core_y1]]
  }
  if {$x0 < $core_x0 || $x1 > $core_notch_x} {
    lappend row_faults [format "%s x %.3f to %.3f, outside the west part" [$inst getName] [um $x0] [um $x1]]
  }
  if {$index > 0} {
    set gap [expr {$x0 - $previous}]
    if {$index % 2} {
      lappend channels [list $previous $x0 $y0 $y1]
      if {$gap < 8 * $dbu} {
        lappend row_faults [format "channel of %.2f um west of %s" [um $gap] [$inst getName]]
      }
    } elseif {$gap > 2 * $dbu} {
      lappend row_faults [format "%.2f um between the backs west of %s" [um $gap] [$inst getName]]
    }
  }
  set previous $x1
  incr index
}
if {[llength $banks] != 8} {
  lappend row_faults "[llength $banks] banks"
}

# Channel straps: an M5 shape of each supply that crosses the channel's rows
foreach channel $channels {
  lassign $channel cx0 cx1 cy0 cy1
  set rows_x0 [expr {$cx0 + 2 * $dbu}]
  set rows_x1 [expr {$cx1 - 2 * $dbu}]
  foreach net_name {VDD VSS} {
    set found 0
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" && [$wire xMin] >= $rows_x0
              && [$wire xMax] <= $rows_x1 && [$wire yMin] <= $cy0 + 2 * $dbu && [$wire yMax] >= $cy1 - 2 * $dbu} {
            set found 1
          }
        }
      }
    }
    if {!$found} {
      lappend row_faults [format "no M5 %s strap over the rows of the channel at x %.3f" $net_name \
        [um [expr {($cx0 + $cx1) / 2}]]]
    }
  }
}

# Stream pins below the row
set row_bottom [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
foreach bterm [$block getBTerms] {
  if {[string match {[sm]_axis_*} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] > $row_bottom - 2 * $dbu} {
          lappend row_faults [format "%s at y %.3f, beside the bank row" [$bterm getName] [um [$box yMax]]]
        }
      }
    }
  }
}
verdict bank_row [expr {[llength $row_faults] == 0}] \
  "[llength $banks] banks, [llength $channels] channels[expr {[llength $row_faults] ? ", [llength $row_faults] faults: [lrange $row_faults 0 5]" : ""}]"

# Pin edges
# Every macro keeps a clear strip in front of its pin edge for crossbar wires
# and hold buffers: half a channel at a bank, 6 um at the smaller macros.
set blocked {}
foreach inst $macros {
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set depth [expr {([[$inst getMaster] getName] eq "fakeram7_2048x39" ? 4 : 6) * $dbu}]
  switch [$inst getOrient] {
    R0 - MX { set strip [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
    MY - R180 { set strip [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    default { set strip $box }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx0 < $core_x0 || $sy0 < $core_y0 || $sx1 > $core_x1 || $sy1 > $core_y1 || [overlaps $strip $core_notch]} {
    lappend blocked "[$inst getName] (pin edge against the core's edge)"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $strip [corners [$other getBBox]]]} {
      lappend blocked "[$inst getName] (pin edge against [$other getName])"
    }
  }
}
verdict pin_edges [expr {[llength $blocked] == 0}] \
  "[llength $macros] macros[expr {[llength $blocked] ? ", blocked: [lrange $blocked 0 5]" : ", every pin edge clear"}]"

# Routing layers
# Signals use M1 to M7, in the layers that the flow set in the database, in
# its variables where they are given, in pins and in special wires. Routed
# wires are left to sign-off's routing check, which holds the same top layer.
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer M7] getRoutingLevel]
set problems {}
set top_level [$block getMaxRoutingLayer]
set bottom_level [$block getMinRoutingLayer]
if {$top_level > $signal_top} {
  lappend problems "database routes signals up to [[$tech findRoutingLayer $top_level] getName]"
}
if {$top_level > 0} {
  set layers "[[$tech findRoutingLayer $bottom_level] getName] to [[$tech findRoutingLayer $top_level] getName]"
} else {
  set layers "layers not recorded in a DEF"
}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
  if {[info exists ::env($variable)] && ([set layer [$tech findLayer $::env($variable)]] eq "NULL"
      || [$layer getRoutingLevel] > $signal_top)} {
    lappend problems "$variable = $::env($variable)"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $signal_top} {
        lappend problems "special wire of [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers [expr {[llength $problems] == 0}] \
  "signals on $layers[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"

# Scan flops
# Every flip-flop is a scan flop whose SE and every clock gate's SE reach
# scan_en, directly or through buffers and pairs of inverters. Registers are
# also known by name, because a DEF read without Liberty marks no cell
# sequential.
set scan_enable [$block findBTerm scan_en]
set flops 0
set scan_flops 0
set plain {}
set loose {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || !([$master isSequential] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $name])} {
    continue
  }
  if {[string match ICG* $name]} {
    incr gates
  } else {
    incr flops
    if {![string match SDF* $name]} {
      lappend plain "[$inst getName] ($name)"
      continue
    }
    incr scan_flops
  }
  set net [[$inst findITerm SE] getNet]
  set reached 0
  set inverted 0
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    if {$scan_enable ne "NULL" && [$scan_enable getNet] eq $net} {
      set reached [expr {!$inverted}]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set driver [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$driver getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} [$driver getName]]}]
      }
    }
    set net $next
  }
  if {!$reached} {
    lappend loose [$inst getName]
  }
}
verdict scan_flops [expr {$flops > 0 && [llength $plain] == 0 && [llength $loose] == 0}] \
  "$scan_flops of $flops flip-flops are scan flops, $gates clock gates[expr {[llength $plain] ? ", without scan: [lrange $plain 0 4]" : ""}][expr {[llength $loose] ? ", SE not on scan_en: [llength $loose], first [lrange $loose 0 4]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
