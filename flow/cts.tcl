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
# Each memory clock pin gets a buffer of its own at the pin. It is hung on the
# branch that drives one of the eight leaf buffers nearest to the pin, or for
# all but the banks on a branch up to three levels above it, whichever clocks
# the memory closest to a set lead before the mean arrival of its clock's
# registers.
#
# The lead: the memories ask 50 ps of hold at every corner from a typical view,
# and the flow adds 10 ps to the clock's 8 ps uncertainty at their clock pins,
# against 37 to 50 ps of clock-to-output and wire from the registers that write
# them. With the memories at the registers' mean, release 1.1 padded their
# inputs with 717 hold buffers, 402 on the byte buffer's write data alone,
# which lacked up to 43 ps at the fast corner (runs/hold_recovery.rst). The
# fast corner's insertion is about 0.63 of the slow one's, so 40 ps at the slow
# corner gives about 25 ps there. The lead costs the paths into the memories as
# much setup, and the worst of them had 234.6 ps (class map of lane 3), while
# the paths out of the memories gain it. Leads of 70 and 50 ps broke our own
# clock-tree check, which holds every memory clock pin within a tenth of the
# period (111 ps) of the registers: their arrivals spread over 95 to 100 ps at
# SS in these layouts, and the branch nearest the target could clock a memory
# 20 ps before it.
#
# The banks keep no lead. Their inputs took only 24 hold buffers in 1.1, their
# clock pins lie 100 to 200 um from any branch above the leaves, and a first
# run that hung five of them on the root delayed the whole tree by about 50 ps.
set memory_clock_lead [expr {double($::env(MEMORY_CLOCK_LEAD))}]
set tried 8
set hung 0

# Nets above a branch, through the tree's own buffers, up to the held trunk
proc nets_above {net levels} {
  set nets {}
  for {set level 0} {$level < $levels && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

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
  set is_bank [string match fakeram7_2048x39* [[[$block findInst $inst_name] getMaster] getName]]
  set branches {}
  foreach candidate [lrange [lsort -real -index 0 $near] 0 [expr {$tried - 1}]] {
    foreach net [concat [list [lindex $candidate 1]] [expr {$is_bank ? {} : [nets_above [lindex $candidate 1] 3]}]] {
      if {$net ni $branches} {
        lappend branches $net
      }
    }
  }

  $iterm connect [lindex $branches 0]
  set name "memory_clock_[incr hung]"
  set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list "$inst_name/$pin_name"] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name $name -net_name $name]
  set input [[$block findInst [get_name $buffer]] findITerm A]
  set lead [expr {$is_bank ? 0.0 : $memory_clock_lead}]
  set target [expr {[dict get $mean_arrival $port] - $lead}]
  set best ""
  set best_error 1e18
  set best_arrival 0.0
  # A branch high in the tree may be far from the pin: the wire to the memory
  # then loads that branch and delays every register below it (by about 50 ps
  # where a first run hung five banks on the root). For the memories with a
  # lead, such a branch is passed over where it moves its own load pins by
  # more than 5 ps. The banks take the leaves' branches as in release 1.1.
  set slowed_limit 5.0
  foreach branch $branches {
    $input disconnect
    set probe ""
    foreach load [$branch getITerms] {
      if {[$load isInputSignal]} {
        set probe [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        break
      }
    }
    estimate_parasitics -placement
    set unloaded [expr {$probe eq "" ? 0.0 : [get_property $probe arrival_max_rise]}]
    $input connect $branch
    estimate_parasitics -placement
    set slowed [expr {$probe eq "" ? 0.0 : [get_property $probe arrival_max_rise] - $unloaded}]
    set arrival [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    if {!$is_bank && $slowed > $slowed_limit && $branch ne [lindex $branches 0]} {
      continue
    }
    # A branch that clocks the memory more than 5 ps before the target counts
    # three times its distance, so that the lead is not overshot.
    set error [expr {$arrival >= $target - 5.0 ? abs($arrival - $target) : 3.0 * ($target - $arrival)}]
    if {$error < $best_error} {
      set best $branch
      set best_error $error
      set best_arrival $arrival
    }
  }
  $input disconnect
  $input connect $best
  puts [format "Clock tree: %s/%s hung on %s at %.1f ps, %.1f ps before the mean register arrival (lead %.1f ps)" \
    $inst_name $pin_name [$best getName] $best_arrival [expr {[dict get $mean_arrival $port] - $best_arrival}] \
    $lead]
}
estimate_parasitics -placement
detailed_placement

# Clock gates beside the sources of their short paths, in the functional
# constraints that the stage reads (scan_en held at 0): gates whose registers
# capture paths under twice the hold margin are taken up, and each one's
# targets are judged on paths under three times the margin, since the repair
# at global route still padded ends that this stage had met by 10 to 20 ps.
# No move may take a setup path through the gate's registers below the setup
# margin.
set ::gate_hold_window [expr {2.0 * $::env(HOLD_SLACK_MARGIN)}]
set ::gate_choice_window [expr {3.0 * $::env(HOLD_SLACK_MARGIN)}]
set ::gate_setup_floor $::env(SETUP_SLACK_MARGIN)
source [file join [file dirname [info script]] clock_gates.tcl]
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
