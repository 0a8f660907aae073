# Clock-gating coverage of the flops
# Environment: NETLIST_FILE (a netlist of sunshine_dfa) or ODB_FILE (a database)

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(ODB_FILE)]} {
  set source $::env(ODB_FILE)
  if {[catch {read_db $source} message]} {
    puts "FAIL cannot read $source: $message"
    exit 1
  }
} elseif {[info exists ::env(NETLIST_FILE)]} {
  set source $::env(NETLIST_FILE)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [list asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram7_2048x39.lef fakeram7_256x32.lef fakeregfile_128x64.lef fakeregfile_64x64.lef] {
    read_lef $platform/lef/$lef
  }
  if {[catch {read_verilog $source; link_design sunshine_dfa} message]} {
    puts "FAIL cannot read $source: $message"
    exit 1
  }
} else {
  puts "FAIL neither NETLIST_FILE nor ODB_FILE is set"
  exit 1
}
set block [ord::get_db_block]

# Cell kinds by name
proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}]
}
proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}
proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# A flop is gated when its clock pin leads back, through buffers and inverters only, to a clock gate's output.
proc clock_gate_of {inst} {
  set net [pin_net $inst CLK]
  for {set step 0} {$step < 32} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[is_clock_gate [$cell getMaster]]} {
      return [$cell getName]
    }
    if {![is_repeater [$cell getMaster]]} {
      return ""
    }
    set net [pin_net $cell A]
  }
  return ""
}

# The D pin's fan-in cone, a few cells deep and stopping at sequential cells, reaches the flop's own output.
# A hold mux sits within a reset gate and an inverter of D, so four levels find it. Buffers and inverters
# count as no level, so that repair buffers in the loop change nothing.
set depth_limit 4
proc feeds_back {inst depth_limit} {
  set own {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend own [[$iterm getNet] getName]
    }
  }
  if {![llength $own]} {
    return 0
  }
  set frontier [list [pin_net $inst D]]
  set seen [dict create]
  for {set level 0} {$level < $depth_limit} {incr level} {
    set next {}
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      set cell [$driver getInst]
      if {$cell eq $inst} {
        return 1
      }
      if {[is_sequential [$cell getMaster]]} continue
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          if {[is_repeater [$cell getMaster]]} {
            lappend frontier [$iterm getNet]
          } else {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach net $frontier {
    if {$net ne "NULL" && [$net getName] in $own} {
      return 1
    }
  }
  return 0
}

# Tally
set flops 0
set gated 0
set feedback {}
set plain 0
set gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_clock_gate $master] && ![dict exists $gates [$inst getName]]} {
    dict set gates [$inst getName] 0
  }
  if {![is_flop $master]} continue
  incr flops
  set gate [clock_gate_of $inst]
  if {$gate ne ""} {
    incr gated
    dict incr gates $gate
  } elseif {[feeds_back $inst $depth_limit]} {
    lappend feedback [$inst getName]
  } else {
    incr plain
  }
}

if {!$flops} {
  puts "FAIL no flops found in $source"
  exit 1
}
set idle_gates [llength [lsearch -all -exact [dict values $gates] 0]]
puts [format "INFO %d flops: %d behind %d clock gates, %d ungated with a hold feedback, %d ungated without" \
  $flops $gated [dict size $gates] [llength $feedback] $plain]
if {$idle_gates} {
  puts "INFO $idle_gates clock gates drive no flop"
}
set share [expr {100.0 * $gated / $flops}]
if {[llength $feedback]} {
  # Listed by register, with bit indices and the synthesis suffix taken off the flop names
  set registers [dict create]
  foreach name $feedback {
    regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $name $] 0] {} register
    dict incr registers $register
  }
  foreach {register count} [lsort -stride 2 -index 1 -integer -decreasing $registers] {
    puts [format "      %5d  %s" $count $register]
  }
  puts [format "FAIL clock gating: %d of %d flops gated (%.1f%%), %d flops hold their value through a D mux" \
    $gated $flops $share [llength $feedback]]
  exit 1
}
puts [format "PASS clock gating: %d of %d flops gated (%.1f%%), no flop holds its value through a D mux" \
  $gated $flops $share]
