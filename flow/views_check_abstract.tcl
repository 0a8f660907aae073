# Read-back of the abstract against the final layout

read_db $::env(VIEWS_ODB)
read_lef $::env(VIEWS_LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
set faults {}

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

# Size and origin
set die [$block getDieArea]
puts "abstract: [$master getName] [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend faults "size differs from the die ([$die dx] x [$die dy] from [$die xMin] [$die yMin])"
}

# Pins: name, direction, use and every shape, exactly as the layout's ports
proc shape_list {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

set layout_pins [lsort [lmap term [$block getBTerms] { $term getName }]]
set abstract_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
if {$abstract_pins ne $layout_pins} {
  lappend faults "pin names differ: [llength $abstract_pins] in the abstract, [llength $layout_pins] in the layout"
}
set pin_layers {}
set pin_shapes 0
foreach term [$master getMTerms] {
  set port [$block findBTerm [$term getName]]
  if {$port eq "NULL"} continue
  if {[$term getIoType] ne [$port getIoType] || [$term getSigType] ne [$port getSigType]} {
    lappend faults "[$term getName] is [$term getIoType] [$term getSigType] in the abstract, [$port getIoType] [$port getSigType] in the layout"
  }
  set drawn [shape_list [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]]
  set placed [shape_list [concat {*}[lmap pin [$port getBPins] { $pin getBoxes }]]]
  if {$drawn ne $placed} {
    lappend faults "[$term getName] has [llength $drawn] shapes in the abstract that differ from its [llength $placed] in the layout"
  }
  incr pin_shapes [llength $drawn]
  foreach layer [lsort -unique [lmap shape $drawn { lindex $shape 0 }]] { dict incr pin_layers $layer }
}
puts "abstract: [llength $abstract_pins] pins with $pin_shapes shapes, pins on layers: $pin_layers"

# Routing layers that the layout uses: special wires, cell and macro shapes, then signal wires
set used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set used [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach cell_master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set boxes [$cell_master getObstructions]
  foreach term [$cell_master getMTerms] {
    foreach pin [$term getMPins] { lappend boxes {*}[$pin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
  }
}
set routing [lmap layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
foreach net [$block getNets] {
  if {[llength [lmap name $routing { if {[dict exists $used $name]} continue; set name }]] == 0} break
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { dict set used [$layer getName] 1 }
  }
}

# Obstructions: each used routing layer blocked over exactly the L.
# Coverage is judged on the grid of every edge of the rectangles and the outline.
proc covers {rects outline} {
  set xs [lsort -integer -unique [concat {*}[lmap rect [concat $rects $outline] { list [lindex $rect 0] [lindex $rect 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap rect [concat $rects $outline] { list [lindex $rect 1] [lindex $rect 3] }]]]
  foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    set x [expr {($x1 + $x2) / 2.0}]
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
      set y [expr {($y1 + $y2) / 2.0}]
      set inside 0
      foreach part $outline {
        lassign $part left low right high
        if {$x > $left && $x < $right && $y > $low && $y < $high} { set inside 1 }
      }
      set blocked 0
      foreach rect $rects {
        lassign $rect left low right high
        if {$x > $left && $x < $right && $y > $low && $y < $high} { set blocked 1 }
      }
      if {$inside != $blocked} { return 0 }
    }
  }
  return 1
}

set blockages {}
foreach box [$master getObstructions] {
  dict lappend blockages [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set shapes [llength [$master getObstructions]]
puts "abstract: $shapes obstructions on [dict size $blockages] layers, the layout uses routing layers [lmap layer $routing { if {![dict exists $used $layer]} continue; set layer }]"
foreach layer $routing {
  if {![dict exists $used $layer]} continue
  if {![dict exists $blockages $layer]} {
    lappend faults "$layer is used in the layout but not blocked in the abstract"
  } elseif {![covers [dict get $blockages $layer] $outline]} {
    lappend faults "$layer obstruction is not exactly the L"
  }
}
dict for {layer rects} $blockages {
  foreach rect $rects {
    set area [expr {double([lindex $rect 2] - [lindex $rect 0]) * ([lindex $rect 3] - [lindex $rect 1])}]
    foreach part $outline {
      lassign $part left low right high
      set width [expr {min([lindex $rect 2], $right) - max([lindex $rect 0], $left)}]
      set height [expr {min([lindex $rect 3], $high) - max([lindex $rect 1], $low)}]
      if {$width > 0 && $height > 0} { set area [expr {$area - double($width) * $height}] }
    }
    if {$area > 0} { lappend faults "$layer obstruction reaches into the notch" }
  }
}

foreach fault $faults { puts "abstract: FAIL $fault" }
if {[llength $faults]} { error "abstract differs from the layout in [llength $faults] places" }
puts "abstract: pins, size and obstructions agree with the layout"
