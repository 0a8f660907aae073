# Routed shapes over the upright transition banks against the kit's abstract (ODB_FILE, KIT_LEF, BANK_COUNT)

set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "check_bank_strip: $::failures checks failed"
    exit 1
  }
  puts "check_bank_strip: all checks passed"
  exit 0
}

# Inputs
foreach name {ODB_FILE KIT_LEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict inputs 0 "$name is not set or not readable"
    finish
  }
}

# Kit abstract
# Pins and obstructions are kept in microns as {layer x0 y0 x1 y1}, pins
# with their name and use.
set file [open $::env(KIT_LEF)]
set text [read $file]
close $file

set master ""
set size {}
set pins {}
set obstructions {}
set section ""
set layer ""
foreach line [split $text \n] {
  set words [regexp -inline -all {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    MACRO {
      if {[llength $words] != 2} {
        continue
      }
      if {$master ne ""} {
        break
      }
      set master [lindex $words 1]
    }
    SIZE {
      set size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set section pin
      set pin [lindex $words 1]
      set use SIGNAL
    }
    USE {
      set use [lindex $words 1]
    }
    OBS {
      set section obstruction
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      set rect [list $layer {*}[lrange $words 1 4]]
      if {$section eq "pin"} {
        lappend pins [list $pin $use $rect]
      } elseif {$section eq "obstruction"} {
        lappend obstructions $rect
      }
    }
    END {
      if {[lindex $words 1] eq $master} {
        set section ""
      }
    }
  }
}
set obstructed [lsort -unique [lmap rect $obstructions {lindex $rect 0}]]
if {$master eq "" || [llength $size] != 2} {
  verdict abstract 0 "no macro with a size in $::env(KIT_LEF)"
} else {
  verdict abstract [expr {[llength $pins] > 0 && [llength $obstructions] > 0}] \
    "$master of [join $size { by }] um, [llength $pins] pin shapes,\
 obstruction on [expr {[llength $obstructed] ? [join $obstructed {, }] : {no layer}}]"
}
if {$failures > 0} {
  finish
}

# Layers to check
# A cut between two obstructed layers is checked too. Cuts above the last
# obstructed layer are not, but the pads they land on are.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  set checked([$layer getName]) [expr {[$layer getName] in $obstructed}]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"} {
    set below [[$layer getLowerLayer] getName]
    set above [[$layer getUpperLayer] getName]
    if {$checked($below) && $checked($above)} {
      set checked([$layer getName]) 1
      set cut_between([$layer getName]) [list $below $above]
    }
  }
}
set checked_layers [lmap layer [$tech getLayers] {expr {$checked([$layer getName]) ? [$layer getName] : [continue]}}]
puts "checked layers: [join $checked_layers {, }]"

# Geometry in database units, boxes as {x0 y0 x1 y1}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc microns {box} {
  join [lmap value $box {format %.3f [expr {double($value) / $::dbu}]}]
}

# Kit rectangle in microns to die coordinates, by the instance's orientation and origin
proc place_rect {inst rect} {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [lmap value $rect {expr {round($value * $::dbu)}}] {
    switch -- [$inst getOrient] {
      R0    {lappend corners $x $y}
      R90   {lappend corners [expr {-$y}] $x}
      R180  {lappend corners [expr {-$x}] [expr {-$y}]}
      R270  {lappend corners $y [expr {-$x}]}
      MY    {lappend corners [expr {-$x}] $y}
      MX    {lappend corners $x [expr {-$y}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
    }
  }
  lassign $corners x0 y0 x1 y1
  list [expr {min($x0, $x1) + $origin_x}] [expr {min($y0, $y1) + $origin_y}] \
       [expr {max($x0, $x1) + $origin_x}] [expr {max($y0, $y1) + $origin_y}]
}

# Banks
# Only N and FN are taken: a bank turned through 90 degrees has its pins on a
# horizontal edge, where no access keeps its M4 on the pin.
set expected_banks [expr {[info exists ::env(BANK_COUNT)] ? $::env(BANK_COUNT) : 8}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  lappend banks $inst
  if {[$inst getOrient] ni {R0 MY}} {
    verdict "orientation [$inst getName]" 0 "[$inst getOrient] is not N or FN"
  }
  set box [$inst getBBox]
  set outline($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set placed [place_rect $inst [list 0 0 {*}$size]]
  set mismatches {}
  if {$placed ne $outline($inst)} {
    lappend mismatches "outline [microns $placed] against [microns $outline($inst)]"
  }

  set blocked($inst) {}
  foreach rect $obstructions {
    lappend blocked($inst) [list [lindex $rect 0] [place_rect $inst [lrange $rect 1 end]]]
  }

  # The layout must have been made with the kit's obstruction too
  set made {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    lappend made [list [[$obstruction getTechLayer] getName] [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
  set kit {}
  foreach rect $obstructions {
    lappend kit [list [lindex $rect 0] {*}[lmap value [lrange $rect 1 end] {expr {round($value * $dbu)}}]]
  }
  if {[lsort $made] ne [lsort $kit]} {
    lappend mismatches "obstruction of the database's abstract differs from the kit's"
  }

  # Pin edge, the outline side that each pin touches
  set pin_shapes($inst) {}
  foreach item $pins {
    lassign $item name use rect
    set iterm [$inst findITerm $name]
    set net [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}]
    set shape [place_rect $inst [lrange $rect 1 end]]
    lassign $shape x0 y0 x1 y1
    lassign $outline($inst) bank_x0 bank_y0 bank_x1 bank_y1
    set side [expr {$x0 == $bank_x0 ? "west" : $x1 == $bank_x1 ? "east" : $y0 == $bank_y0 ? "south" : $y1 == $bank_y1 ? "north" : ""}]
    lappend pin_shapes($inst) [list $name $use [lindex $rect 0] $shape $net $side]
    if {$use eq "SIGNAL" && $iterm eq "NULL"} {
      lappend mismatches "pin $name missing"
    } elseif {$use eq "SIGNAL"} {
      set box [$iterm getBBox]
      set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$found ne $shape} {
        lappend mismatches "pin $name at [microns $shape] against [microns $found]"
      }
    }
  }
  set pin_side($inst) [lindex [lsearch -inline -index 1 $pin_shapes($inst) SIGNAL] end]
  if {$pin_side($inst) ni {west east}} {
    lappend mismatches "signal pins on the $pin_side($inst) edge"
  }
  if {[llength $mismatches] > 0} {
    verdict "placement [$inst getName]" 0 "kit abstract does not fit the placed bank: [lrange $mismatches 0 3]"
  }
  set examined($inst) 0
  set on_pin($inst) 0
  set on_supply($inst) 0
  set findings($inst) {}
}
verdict banks [expr {[llength $banks] == $expected_banks}] "[llength $banks] instances of $master (expected $expected_banks)"

# Depth of a box from one side of an outline, inward
proc depth {box outline side} {
  lassign $box x0 y0 x1 y1
  lassign $outline bank_x0 bank_y0 bank_x1 bank_y1
  switch -- $side {
    west {return [expr {$x1 - $bank_x0}]}
    east {return [expr {$bank_x1 - $x0}]}
    south {return [expr {$y1 - $bank_y0}]}
    north {return [expr {$bank_y1 - $y0}]}
  }
  return Inf
}

# One layout shape against every bank it overlaps
# A shape over a pin is judged by its part inside the outline, so that a
# wire that stops on the pin from outside is accepted. Nothing else of a
# signal net may enter the obstruction, not even a via pad on the pin.
proc judge {layer net box kind} {
  foreach inst $::banks {
    if {![overlaps $box $::outline($inst)]} {
      continue
    }
    incr ::examined($inst)
    set inside [intersection $box $::outline($inst)]
    set obstruction_layers [expr {[info exists ::cut_between($layer)] ? $::cut_between($layer) : [list $layer]}]
    set covered 0
    foreach item $::blocked($inst) {
      lassign $item blocked_layer shape
      if {$blocked_layer in $obstruction_layers && [overlaps $inside $shape]} {
        set covered 1
      }
    }
    if {!$covered} {
      continue
    }

    # Own pin metal
    set reason "over the obstruction"
    foreach pin $::pin_shapes($inst) {
      lassign $pin name use pin_layer shape pin_net side
      if {$pin_layer ne $layer || ![overlaps $inside $shape]} {
        continue
      }
      if {$pin_net ne $net} {
        set reason "over pin $name of net [expr {$pin_net eq {} ? {none} : $pin_net}]"
        break
      }
      if {[contains $shape $inside]} {
        if {$use eq "SIGNAL"} {
          incr ::on_pin($inst)
        } else {
          incr ::on_supply($inst)
        }
        set reason ""
        break
      }
      set reason "past the edge of pin $name"
    }
    if {$reason ne ""} {
      set reach [depth $inside $::outline($inst) $::pin_side($inst)]
      lappend ::findings($inst) "$layer $kind, net $net, box [microns $box], $reach nm from the pin edge, $reason"
    }
  }
}

# Boxes of a via placed at an origin
proc judge_via {via net origin_x origin_y} {
  set name [$via getName]
  foreach shape [$via getBoxes] {
    set layer [[$shape getTechLayer] getName]
    if {$::checked($layer)} {
      set box [list [expr {[$shape xMin] + $origin_x}] [expr {[$shape yMin] + $origin_y}] \
                    [expr {[$shape xMax] + $origin_x}] [expr {[$shape yMax] + $origin_y}]]
      set kind [expr {[[$shape getTechLayer] getType] eq "CUT" ? "cut of $name" : "enclosure of $name"}]
      judge $layer $net $box $kind
    }
  }
}

proc near_bank {box} {
  foreach inst $::banks {
    if {[overlaps $box $::outline($inst)]} {
      return 1
    }
  }
  return 0
}

# Signal wires and vias
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {![near_bank $box]} {
      continue
    }
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set extent [$via getBBox]
      judge_via $via [$net getName] [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}]
    } elseif {$checked([[$shape getTechLayer] getName])} {
      judge [[$shape getTechLayer] getName] [$net getName] $box wire
    }
  }
}

# Power grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {![near_bank $box]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        judge_via $via [$net getName] {*}[$sbox getViaXY]
      } elseif {$checked([[$sbox getTechLayer] getName])} {
        judge [[$sbox getTechLayer] getName] [$net getName] $box "special wire"
      }
    }
  }
}

# Verdict per bank
foreach inst $banks {
  set count [llength $findings($inst)]
  verdict "bank [$inst getName]" [expr {$count == 0 && [llength $blocked($inst)] > 0}] \
    "$examined($inst) shapes examined, $on_pin($inst) on signal pins, $on_supply($inst) on supply stripes, $count findings"
  foreach finding $findings($inst) {
    puts "  $finding"
  }
}

finish
