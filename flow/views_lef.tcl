# Abstract LEF of the final layout

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline of the L as rectangles, one per band between the polygon's y values
set corners [[$block getDieAreaPolygon] getPoints]
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
set heights [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
set outline {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $from x1 y1
    lassign $to x2 y2
    if {$x1 == $x2 && ($y1 - $middle) * ($y2 - $middle) < 0} { lappend crossings $x1 }
  }
  foreach {left right} [lsort -integer $crossings] { lappend outline [list $left $low $right $high] }
}

# Abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF).box

# The writer blocks the whole bounding box, notch included, so each obstruction
# is cut to the outline and the chip can route and place in the notch.
set source [open $::env(VIEWS_LEF).box]
set target [open $::env(VIEWS_LEF) w]
set inside_obstruction 0
while {[gets $source line] >= 0} {
  if {[string trim $line] eq "OBS"} { set inside_obstruction 1 }
  if {$inside_obstruction && [string trim $line] eq "END"} { set inside_obstruction 0 }
  if {!$inside_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    puts $target $line
    continue
  }
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] x1 y1 x2 y2
  foreach part $outline {
    lassign $part left low right high
    set cut_x1 [expr {max($x1, $left)}]
    set cut_y1 [expr {max($y1, $low)}]
    set cut_x2 [expr {min($x2, $right)}]
    set cut_y2 [expr {min($y2, $high)}]
    if {$cut_x1 < $cut_x2 && $cut_y1 < $cut_y2} {
      puts $target [format "%sRECT %s %s %s %s ;" $indent {*}[lmap value [list $cut_x1 $cut_y1 $cut_x2 $cut_y2] { expr {double($value) / $dbu} }]]
    }
  }
}
close $source
close $target
file delete $::env(VIEWS_LEF).box
