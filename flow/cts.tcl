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

# Leaf nets of the register tree, by clock port
# A leaf drives register clock pins and is not behind a clock gate, so a
# memory hung on it can never be stopped.
set leaves [dict create]
foreach net [$block getNets] {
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
    set branch ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set branch [$pin getNet]
      }
    }
    lassign [$driver getLocation] x y
    dict lappend leaves $port [list $branch $x $y]
  }
}

# Mean register arrival at the slow corner, by clock port
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_arrival [dict create]
foreach port [dict keys $leaves] {
  set pins [all_registers -clock [get_clocks $port] -clock_pins -edge_triggered]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  dict set mean_arrival $port [expr {$total / [llength $pins]}]
}

# Memory clock pins
# Each memory clock pin gets a buffer of its own at the pin, a sibling of a
# leaf buffer. Of the branch nets that drive the eight leaf buffers nearest to
# the pin, it takes the one that clocks the memory closest to the mean arrival
# of its clock's registers.
set tried 8
set hung 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {![dict exists $leaves $port]} {
    error "cts.tcl: no leaf of the $port tree for $inst_name/$pin_name"
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set near {}
  foreach leaf [dict get $leaves $port] {
    lassign $leaf branch x y
    lappend near [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $branch]
  }
  set branches {}
  foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$tried - 1}]] {
    if {[lindex $candidate 1] ni $branches} {
      lappend branches [lindex $candidate 1]
    }
  }

  $iterm connect [lindex $branches 0]
  set name "memory_clock_[incr hung]"
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list "$inst_name/$pin_name"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name $name -net_name $name]
  set input [[$block findInst [get_name $buffer]] findITerm A]
  set best ""
  set best_error 1e18
  foreach branch $branches {
    $input disconnect
    $input connect $branch
    estimate_parasitics -placement
    set arrival [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    set error [expr {abs($arrival - [dict get $mean_arrival $port])}]
    if {$error < $best_error} {
      set best $branch
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  puts [format "Clock tree: %s/%s hung on %s, %.1f ps from the mean register arrival" \
    $inst_name $pin_name [$best getName] $best_error]
}
detailed_placement

# Scan chains along the tree
source [file join [file dirname [info script]] scan_order.tcl]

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
