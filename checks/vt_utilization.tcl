# Threshold mix and utilization of the L on a routed database (ODB_FILE)

set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

if {[catch {read_db $::env(ODB_FILE)} message]} {
  puts "FAIL cannot read the database: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um2 {width height} {
  expr {double($width) * $height / ($::dbu * $::dbu)}
}

# Cells by kind
# Taps and end caps hold the wells, and fill and decap cells only fill gaps
# between placed cells, so neither counts as a cell of the design.
set kinds {logic tap fill macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set slvt 0
set slvt_area 0.0
set slvt_fill 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind tap
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } elseif {$type in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
    set kind logic
  } else {
    lappend unknown "[$inst getName] ($type)"
    continue
  }
  set cell_area [um2 [$master getWidth] [$master getHeight]]
  incr count($kind)
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    if {$kind eq "logic"} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    } else {
      incr slvt_fill
    }
  }
}
if {[llength $unknown]} {
  verdict cell_kinds 0 "[llength $unknown] instances of no known kind, first [lrange $unknown 0 4]"
}
if {$count(logic) == 0 || $count(macro) != 14} {
  verdict cell_kinds 0 "$count(logic) standard cells and $count(macro) macros, where the design has 14"
}

# Threshold mix
# The cap counts cells, taps and fill left out. The figure with them, SLVT
# fill included, is given for comparison.
set standard [expr {$count(logic) + $count(tap) + $count(fill)}]
set share [expr {100.0 * $slvt / max($count(logic), 1)}]
set share_all [expr {100.0 * ($slvt + $slvt_fill) / max($standard, 1)}]
verdict slvt_share [expr {$count(logic) > 0 && $share <= 25.0}] \
  [format "%d SLVT of %d cells (%.1f%%, at most 25%%), %.1f%% of their area; %.1f%% of all %d standard cells with taps and fill" \
    $slvt $count(logic) $share [expr {100.0 * $slvt_area / max($area(logic), 1e-9)}] $share_all $standard]

# Core area of the L
# The core keeps the die's margin along the notch too, so the core's notch is
# the die's notch moved by the east and north margins.
set die_box [$block getDieArea]
set core_box [$block getCoreArea]
set notch_x ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  puts "FAIL outline: the die has no inner corner, so the L cannot be formed"
  exit 1
}
set core_notch_x [expr {$notch_x - ([$die_box xMax] - [$core_box xMax])}]
set core_notch_y [expr {$notch_y - ([$die_box yMax] - [$core_box yMax])}]
set core_area [expr {[um2 [$core_box dx] [$core_box dy]] \
  - [um2 [expr {[$core_box xMax] - $core_notch_x}] [expr {[$core_box yMax] - $core_notch_y}]]}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um2 [$box dx] [$box dy]]}]
}
puts [format "INFO L core %.1f um2 (bounding box %.1f um2), rows %.1f um2, macros %.1f um2" \
  $core_area [um2 [$core_box dx] [$core_box dy]] $row_area $area(macro)]

# Utilization of the L
# The floorplan was sized for 53% with cells and macros alone. Fill and decap
# take whatever the rows leave, so the last figure shows only how full the
# rows are.
set design_area [expr {$area(logic) + $area(macro)}]
set utilization [expr {100.0 * $design_area / $core_area}]
set with_taps [expr {100.0 * ($design_area + $area(tap)) / $core_area}]
set with_fill [expr {100.0 * ($design_area + $area(tap) + $area(fill)) / $core_area}]
verdict utilization [expr {$core_area > 0 && $utilization > 0 && $with_fill <= 100.0}] \
  [format "%.1f%% of the L with cells and macros (%.1f + %.1f um2; 53%% at the floorplan), %.1f%% with %d taps (%.1f um2), %.1f%% with %d fill and decap cells (%.1f um2)" \
    $utilization $area(logic) $area(macro) $with_taps $count(tap) $area(tap) $with_fill $count(fill) $area(fill)]

if {$failures} {
  puts "vt_utilization: $failures checks failed on $::env(ODB_FILE)"
  exit 1
}
puts "vt_utilization: all checks passed on $::env(ODB_FILE)"
