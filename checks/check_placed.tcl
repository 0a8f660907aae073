# Checks on the design after global placement
# Environment: ODB_FILE (the placed database), SDC_FILE (the committed functional SDC)

set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}

# Design and slow-corner libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints that match nothing
# The object queries are wrapped while the SDC is read, so that an empty match is caught by name.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set unmatched {}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [format {
    set found [checked_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched [concat %1$s $args]
    }
    return $found
  } $query]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  fail "the SDC stops with: $message"
}
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $unmatched {
  fail "SDC query matches nothing: $query"
}
if {![llength $unmatched]} {
  puts "PASS: every SDC query matches"
}

# Unconstrained endpoints and other timing gaps
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  foreach line [split [string trim $setup_report] "\n"] {
    if {[string match "Warning:*" $line]} {
      fail "[string range $line 9 end]"
    } else {
      puts "      $line"
    }
  }
} else {
  puts "PASS: check_setup is clean (every endpoint constrained, every register clocked)"
}

# Macros: placed, inside the L, apart from each other
set die [lmap point [[$block getDieAreaPolygon] getPoints] {lmap value $point {expr {double($value) / $dbu}}}]

proc inside_polygon {x y polygon} {
  set inside 0
  set count [llength $polygon]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $polygon $i] x1 y1
    lassign [lindex $polygon [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set macros {}
set before $failures
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  lappend macros [list $name $x0 $y0 $x1 $y1]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  # A rectangle lies in an orthogonal polygon if its corners do and no corner of the polygon lies inside it.
  set legal 1
  set epsilon 0.0005
  foreach {x y} [list [expr {$x0 + $epsilon}] [expr {$y0 + $epsilon}] [expr {$x1 - $epsilon}] [expr {$y0 + $epsilon}] \
                      [expr {$x1 - $epsilon}] [expr {$y1 - $epsilon}] [expr {$x0 + $epsilon}] [expr {$y1 - $epsilon}]] {
    if {![inside_polygon $x $y $die]} {
      set legal 0
    }
  }
  foreach point $die {
    lassign $point x y
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set legal 0
    }
  }
  if {!$legal} {
    fail [format "macro %s at (%.3f %.3f) (%.3f %.3f) leaves the die outline" $name $x0 $y0 $x1 $y1]
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {min($x1, $u1) > max($x0, $u0) && min($y1, $v1) > max($y0, $v0)} {
      fail "macros $name and $other overlap"
    }
  }
}
if {[llength $macros] != 14} {
  fail "[llength $macros] macros, where the design has 14"
}
if {$failures == $before} {
  puts "PASS: the 14 macros are placed inside the outline and apart"
}

# Supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "$open_pins supply pins are not connected in all"
} elseif {!$open_pins} {
  puts "PASS: every supply pin is connected to a supply net"
}

# Grid shapes and macro supply pins; cells join the rails only once they are legalized.
# M8 and M9 have no resistance in the platform, which stops the grid check.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "the $net grid is not connected: $message"
  } else {
    puts "PASS: the $net grid and the macro supply pins on it are connected"
  }
}

# Threshold mix: SLVT is capped at 25% of the standard cells
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr standard
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($standard, 1)}]
if {$share > 25.0} {
  fail [format "SLVT cells are %.1f%% of %d standard cells, over 25%%" $share $standard]
} else {
  puts [format "PASS: SLVT cells are %.1f%% of %d standard cells" $share $standard]
}

# Timing at this stage, for the record
estimate_parasitics -placement
puts [format "INFO: worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

if {$failures} {
  puts "FAIL: $failures check(s) failed on $::env(ODB_FILE)"
  exit 1
}
puts "PASS: all checks passed on $::env(ODB_FILE)"
