# Read-back of the abstract against the final layout

read_db $::env(VIEWS_ODB)
read_lef $::env(VIEWS_LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]

# Outline of the L as bands, as the abstract was cut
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

# Shapes of the abstract, each with the area it has outside the L
set shapes [$master getObstructions]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] { lappend shapes {*}[$pin getGeometry] }
}
set outside 0
set layers {}
foreach box $shapes {
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  foreach part $outline {
    lassign $part left low right high
    set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    set height [expr {min([$box yMax], $high) - max([$box yMin], $low)}]
    if {$width > 0 && $height > 0} { set area [expr {$area - double($width) * $height}] }
  }
  if {$area > 0} { incr outside }
  dict incr layers [[$box getTechLayer] getName]
}

# Pins against the layout's ports
set layout_pins [lsort [lmap term [$block getBTerms] { $term getName }]]
set abstract_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
set pin_layers {}
foreach term [$master getMTerms] {
  foreach layer [lsort -unique [lmap box [lindex [lmap pin [$term getMPins] { $pin getGeometry }] 0] { [$box getTechLayer] getName }]] {
    dict incr pin_layers $layer
  }
}

puts "abstract: [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
puts "abstract: [llength $abstract_pins] pins, pins on layers: $pin_layers"
puts "abstract: [llength $shapes] shapes by layer: $layers"
puts "abstract: $outside shapes reach into the notch"
if {$abstract_pins ne $layout_pins} { error "abstract pins differ from the layout's [llength $layout_pins]" }
if {$outside} { error "abstract blocks the notch" }
