# Scan chain report traced from a routed database (ODB_FILE) into SCAN_REPORT

set report_path $::env(SCAN_REPORT)
file delete -force $report_path

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Scan inputs and scan_out ports that a net reaches through buffers and inverters
# Each sink is {SI flop inversions} or {PORT name inversions}.
proc scan_sinks {net inversions} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list PORT [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    set master [[$cell getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend sinks [list SI $cell $inversions]
      }
      continue
    }
    # Repair also places clock inverters (CKINVDC) on scan paths.
    set stage 0
    if {[regexp {^(INV|CKINV)} $master]} {
      set stage 1
    } elseif {![regexp {^(BUF|HB)} $master]} {
      continue
    }
    set output [$cell findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lappend sinks {*}[scan_sinks [$output getNet] [expr {$inversions + $stage}]]
  }
  return $sinks
}

# Clock port behind a clock net, through the tree's buffers, inverters and clock gates
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs $pin
        }
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set inputs [list [$driver findITerm CLK]]
      }
      if {[llength $inputs] == 1} {
        set port [clock_port [[lindex $inputs 0] getNet]]
      }
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

# Chains, each walked from scan_in to scan_out
set failures {}
set on_chain [dict create]
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
if {[llength $chains] == 0} {
  lappend failures "no scan_in ports in the database"
}

foreach index [lsort -integer $chains] {
  set flops {}
  set inversions 0
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set from "scan_in\[$index\]"
  while {1} {
    if {$net eq "NULL"} {
      lappend failures "chain $index: $from drives no net"
      break
    }
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {
        expr {[lindex $sink 0] eq "SI" ? "[[lindex $sink 1] getName]/SI" : [lindex $sink 1]}
      }]
      if {[llength $sinks] == 0} {
        lappend failures "chain $index: $from reaches no scan input and no scan_out port"
      } else {
        lappend failures "chain $index: $from reaches [llength $sinks] scan sinks ([lrange $names 0 3])"
      }
      break
    }
    lassign [lindex $sinks 0] kind sink stages
    incr inversions $stages
    if {$kind eq "PORT"} {
      if {$sink ne "scan_out\[$index\]"} {
        lappend failures "chain $index: $from reaches $sink, not scan_out\[$index\]"
      } elseif {[llength $flops] == 0} {
        lappend failures "chain $index: scan_in\[$index\] reaches scan_out\[$index\] through no flop"
      } else {
        set chain_flops($index) $flops
        set chain_inversions($index) $inversions
      }
      break
    }
    if {[dict exists $on_chain $sink]} {
      lappend failures "chain $index: [$sink getName] is reached a second time (already on chain [dict get $on_chain $sink])"
      break
    }
    dict set on_chain $sink $index
    lappend flops $sink

    # SDFH has only QN, so every flop inverts once.
    incr inversions
    set net [[$sink findITerm QN] getNet]
    set from "[$sink getName]/QN"
  }
}

# Clock of each chain
foreach index [lsort -integer [array names chain_flops]] {
  set ports {}
  foreach flop $chain_flops($index) {
    set port [clock_port [[$flop findITerm CLK] getNet]]
    if {$port eq ""} {
      lappend failures "chain $index: the clock of [$flop getName] reaches no port"
      set port unknown
    }
    if {$port ni $ports} {
      lappend ports $port
    }
  }
  set chain_domain($index) [join $ports +]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL scan_report: $failure"
  }
  puts "scan_report: [llength $failures] faults, no report written"
  exit 1
}

# Report in the stitcher's format
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [format "%-6s %-7s %-9s %-11s %-s" chain length domain inversions "first last"]
foreach index [lsort -integer [array names chain_flops]] {
  set flops $chain_flops($index)
  puts $report [format "%-6d %-7d %-9s %-11d %s %s" $index [llength $flops] $chain_domain($index) \
    $chain_inversions($index) [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "Scan chain $index: [llength $flops] flops on $chain_domain($index), $chain_inversions($index) inversions"
}
close $report
puts "scan_report: [dict size $on_chain] flops on [array size chain_flops] chains written to $report_path"
