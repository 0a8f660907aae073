# After the clock tree: memories on the register tree, constraints for the
# built tree, then timing and hold repair at both corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers and inverters; empty behind a gate
proc tree_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
      return [tree_port [[lindex $inputs 0] getNet]]
    }
  }
  return ""
}

# Leaf buffers of the register tree, by clock port
# A leaf drives register clock pins and is not behind a clock gate, so a
# memory hung beside it can never be stopped.
set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || [string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  set port [tree_port $net]
  if {$port ne ""} {
    dict lappend leaves $port $driver
  }
}

# Memory clock pins
# Each memory clock pin gets a buffer of its own, a sibling of the nearest
# leaf buffer on the same branch net and of the same cell, so that it is
# clocked through as many stages as the registers around it.
set hung 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name port
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {![dict exists $leaves $port]} {
    error "cts.tcl: no leaf of the $port tree for $inst_name/$pin_name"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach leaf [dict get $leaves $port] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set leaf_input ""
  foreach pin [$nearest getITerms] {
    if {[$pin isInputSignal]} {
      set leaf_input $pin
    }
  }
  $iterm connect [$leaf_input getNet]
  set name "memory_clock_[incr hung]"
  insert_buffer -buffer_cell [[$nearest getMaster] getName] \
    -load_pins [list "[$inst getName]/$pin_name"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name $name -net_name $name
}
puts "Clock tree: $hung memory clock pins hung beside leaf buffers"
detailed_placement

# Constraints for the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
