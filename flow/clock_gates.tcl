# Clock gates beside their sources, inside the tree stage (flow/cts.tcl)
#
# Most hold buffers of release 1.1 padded paths between registers behind two
# different clock gates, such as each context's next_word into current_word,
# whose clock paths split near the root of the tree. The timer then counts the
# derate on every stage below the split, late on the capture side and early on
# the launch side, which left most of these paths a few ps under the hold
# margin (runs/hold_recovery.rst). Here each clock gate whose registers capture
# such paths is hung on the net that clocks the gate (or leaf) of their
# sources, so that the split moves down to that net. A move is kept only where
# the timer, with the new tree, finds less hold shortfall in and out of the
# gate's registers, no setup path through them below the setup margin that
# was not there before, and no register clock more than 45 ps from the mean of
# its clock's registers.
#
# Globals used: ::gate_hold_window (ps; a gate whose registers capture paths
# under it is taken up), ::gate_choice_window (ps; the window in which each
# target is judged) and ::gate_setup_floor (ps).

set block [ord::get_db_block]

proc gate_pin {inst name} {
  return [$inst findITerm $name]
}

# The instance that clocks a register: its first clock gate, else the driver of
# its clock net (a leaf of the tree)
proc register_clock_source {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  set first ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {$first eq ""} {
      set first $driver
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    if {![regexp {^(BUF|CKBUF|INV|CKINV)} $master]} {
      break
    }
    set net $next
  }
  return $first
}

# Register clock pins behind a gate, through the buffers of its own tree
proc gated_registers {gate} {
  set registers {}
  set nets [list [[gate_pin $gate GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        lappend registers [$inst getName]
      } elseif {[regexp {^(BUF|CKBUF|INV|CKINV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Hold shortfall against the window, in and out of a set of registers, and the
# worst setup slack through them (ps)
proc gate_figures {registers} {
  set d_pins {}
  set q_pins {}
  foreach name $registers {
    foreach pin [get_pins -quiet "$name/D"] {
      lappend d_pins $pin
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
      lappend q_pins $pin
    }
  }
  set window $::gate_hold_window
  set shortfall 0.0
  set short 0
  foreach path [concat \
      [find_timing_paths -path_delay min -to $d_pins -slack_max $window -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -path_delay min -from $q_pins -slack_max $window -group_path_count 100000 -endpoint_path_count 1]] {
    set shortfall [expr {$shortfall + $::gate_hold_window - [get_property $path slack]}]
    incr short
  }
  set setup 1e9
  foreach path [concat [find_timing_paths -path_delay max -to $d_pins] [find_timing_paths -path_delay max -from $q_pins]] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  return [list $shortfall $short $setup]
}

# Late arrivals of a set of registers' clock pins, at the slow corner
proc gate_arrivals {registers} {
  set times {}
  foreach name $registers {
    foreach pin [get_pins -quiet "$name/CLK"] {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return $times
}

# Gates of the register tree whose registers capture short paths, worst first
estimate_parasitics -placement
# No move may take a register's clock more than gate_span_half ps from the
# mean arrival of its own clock's registers before the moves. A first run
# without this bound spread the clk_core registers from 82 to 100 ps at SS,
# which our own clock-tree check (all within 111 ps) then failed against the
# memories; in release 1.1 they lay 38 ps before to 45 ps after their mean.
set gate_span_half [expr {double($::env(CLOCK_GATE_SPAN))}]
set ::gate_span [dict create]
foreach clock [all_clocks] {
  set times [gate_arrivals [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    regsub {/CLK$} [get_full_name $pin] {}
  }]]
  if {[llength $times]} {
    set total 0.0
    foreach time $times {
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $times]}]
    dict set ::gate_span [get_name $clock] [list [expr {$mean - $gate_span_half}] [expr {$mean + $gate_span_half}]]
  }
}
dict for {clock span} $::gate_span {
  puts [format "Clock gates: %s registers may be moved within %.1f to %.1f ps" $clock {*}$span]
}
set window $::gate_hold_window
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[gate_pin $inst CLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
set candidates {}
foreach gate $gates {
  set registers [gated_registers $gate]
  set d_pins {}
  foreach name $registers {
    foreach pin [get_pins -quiet "$name/D"] {
      lappend d_pins $pin
    }
  }
  if {![llength $d_pins]} {
    continue
  }
  set sources [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay min -to $d_pins -slack_max $window -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    regexp {^(.*)/[^/]+$} $start -> start
    set source [register_clock_source $start]
    if {$source ne "" && $source ne $gate} {
      dict incr sources [$source getName]
      incr count
    }
  }
  if {$count} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $sources] 0]
    lappend candidates [list $gate $registers $best [dict get $sources $best] $count]
  }
}
set candidates [lsort -integer -index 4 -decreasing $candidates]
puts "Clock gates: [llength $gates] gates, [llength $candidates] whose registers capture paths under $::gate_hold_window ps"

set moved 0
set kept 0
set selection_window $::gate_hold_window
# With CLOCK_GATE_SPAN_ALL set, the span also holds for the registers of every
# gate moved before, since a later gate on the same branch slows them too.
set moved_registers {}
set span_all [expr {[info exists ::env(CLOCK_GATE_SPAN_ALL)] && $::env(CLOCK_GATE_SPAN_ALL)}]
foreach candidate $candidates {
  lassign $candidate gate registers source_name from_source count
  # A gate is moved only where most of its short paths come from one source.
  if {$from_source < 2 || $from_source * 2 < $count} {
    continue
  }
  set source [$block findInst $source_name]
  if {[string match ICG* [[$source getMaster] getName]]} {
    set target [[gate_pin $source CLK] getNet]
  } else {
    # The source is a leaf of the tree: the gate joins the registers on it.
    set target NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set target [$iterm getNet]
      }
    }
  }
  set clock_pin [gate_pin $gate CLK]
  set original [$clock_pin getNet]
  if {$target eq "NULL" || $target eq $original} {
    continue
  }
  # The net itself, and the one a level above it, where the gate's own tree is
  # deeper than the source's
  set targets [list $target]
  foreach iterm [$target getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
        set above [[$driver findITerm A] getNet]
        if {$above ne "NULL" && $above ne $original} {
          lappend targets $above
        }
      }
    }
  }
  set ::gate_hold_window $::gate_choice_window
  # The span of the gate's own clock
  set gate_clocks [get_property [get_pins -quiet "[lindex $registers 0]/CLK"] clocks]
  lassign [dict get $::gate_span [expr {[llength $gate_clocks] ? [get_name [lindex $gate_clocks 0]] : "clk_core"}]] \
    earliest latest
  lassign [gate_figures $registers] before_shortfall before_short before_setup
  set setup_floor [expr {min($::gate_setup_floor, $before_setup)}]
  set best NULL
  set best_figures [list $before_shortfall $before_short $before_setup]
  foreach net $targets {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set figures [gate_figures $registers]
    set times [gate_arrivals [expr {$span_all ? [concat $registers $moved_registers] : $registers}]]
    if {[llength $times] && ([tcl::mathfunc::max {*}$times] > $latest ||
                             [tcl::mathfunc::min {*}$times] < $earliest)} {
      continue
    }
    if {[lindex $figures 0] < [lindex $best_figures 0] && [lindex $figures 2] >= $setup_floor} {
      set best $net
      set best_figures $figures
    }
  }
  set ::gate_hold_window $selection_window
  $clock_pin disconnect
  if {$best eq "NULL"} {
    $clock_pin connect $original
    estimate_parasitics -placement
    incr kept
    continue
  }
  $clock_pin connect $best
  estimate_parasitics -placement
  incr moved
  lappend moved_registers {*}$registers
  lassign $best_figures after_shortfall after_short after_setup
  puts [format "Clock gates: %s on %s, beside %s (%d of %d short paths from it): shortfall %.0f to %.0f ps, %d to %d paths, setup %.1f to %.1f ps" \
    [$gate getName] [$best getName] $source_name $from_source $count $before_shortfall $after_shortfall $before_short \
    $after_short $before_setup $after_setup]
}
puts "Clock gates: $moved moved beside their sources, $kept tried and left where the tree put them"

