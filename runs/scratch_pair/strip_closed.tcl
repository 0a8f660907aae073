# Trial only: the M4 strip of release 1.0, closed up to every upright pin

set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set depth [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set pieces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  set x0 [expr {$west ? [$box xMin] : [$box xMax] - $depth}]
  set x1 [expr {$west ? [$box xMin] + $depth : [$box xMax]}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [$iterm getBBox]
    }
  }
  set start [$box yMin]
  foreach pin [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $pins] {
    odb::dbObstruction_create $block $m4 $x0 $start $x1 [$pin yMin]
    if {$west} {
      odb::dbObstruction_create $block $m4 [$pin xMax] [$pin yMin] $x1 [$pin yMax]
    } else {
      odb::dbObstruction_create $block $m4 $x0 [$pin yMin] [$pin xMin] [$pin yMax]
    }
    set start [$pin yMax]
    incr pieces 2
  }
  odb::dbObstruction_create $block $m4 $x0 $start $x1 [$box yMax]
  incr pieces
}
puts "Strip trial: $pieces M4 obstructions"
