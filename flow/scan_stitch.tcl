# Scan chain stitching by location, after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# Clock port behind a clock net, through clock gates, buffers and inverters
proc clock_port {net} {
  if {[info exists ::scan_clock_port($net)]} {
    return $::scan_clock_port($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] == 1} {
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  set ::scan_clock_port($net) $port
  return $port
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach flop $flops {
  set port [clock_port [[$flop findITerm CLK] getNet]]
  if {$port ni {clk_core clk_pkt}} {
    error "scan_stitch.tcl: [$flop getName] is clocked from '$port', not clk_core or clk_pkt"
  }
  set domain($flop) $port
  set flop_named([lindex [split [$flop getName] \$] 0]) $flop
}

# Synchronizer pairs
# A first stage is stitched directly ahead of its own second stage. It then
# feeds that flop alone in both modes and can never end a chain.
set follower [dict create]
foreach flop $flops {
  set register [lindex [split [$flop getName] \$] 0]
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} $register -> prefix index]} {
    continue
  }
  set second "$prefix.q$index"
  if {![info exists flop_named($second)] || $domain($flop_named($second)) ne $domain($flop)} {
    error "scan_stitch.tcl: no second stage $second in the domain of [$flop getName]"
  }
  dict set follower $flop $flop_named($second)
}
set seconds [dict values $follower]

# Stitching units: one flop, or a synchronizer pair at its first stage's place
set units(clk_core) {}
set units(clk_pkt) {}
foreach flop $flops {
  if {$flop in $seconds} {
    continue
  }
  set members [list $flop]
  if {[dict exists $follower $flop]} {
    lappend members [dict get $follower $flop]
  }
  lassign [$flop getLocation] x y
  lappend units($domain($flop)) [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $members]
}

# Serpentine over horizontal bands, northward or southward
# The band height that minimizes wire for points spread evenly over an area A
# is about sqrt(3 A / n).
proc band_walk {units northward} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
                  ([tcl::mathfunc::max {*}$ys] - $bottom + 1.0)}]
  set height [expr {max(1.0, sqrt(3.0 * $area / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(($y - $bottom) / $height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list [expr {$northward ? $band : -$band}] $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lindex $item 2
  }]
}

# Chain order: up the west half of a region and back down its east half, so
# that both ends lie near the scan pins on the south edge
proc chain_walk {units} {
  set units [lsort -real -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order [concat [band_walk [lrange $units 0 [expr {$half - 1}]] 1] \
                    [band_walk [lrange $units $half end] 0]]
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# The clk_pkt chain
# It takes scan_in[15] and scan_out[15], which the constraints time on clk_pkt.
set pkt_chain 15
set chain_domain($pkt_chain) clk_pkt
set chain_flops($pkt_chain) [chain_walk $units(clk_pkt)]

# Port pairs of the clk_core chains, from west to east
proc pin_x {block name} {
  set box [[$block findBTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0}
}
set indices {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend indices [list $index [expr {[pin_x $block "scan_in\[$index\]"] + [pin_x $block "scan_out\[$index\]"]}]]
}
set indices [lsort -real -index 1 $indices]

# The clk_core chains take vertical strips of equal flop count, west to east
set core_total 0
foreach unit $units(clk_core) {
  incr core_total [llength [lindex $unit 2]]
}
set strips {}
set strip {}
set count 0
foreach unit [lsort -real -index 0 $units(clk_core)] {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  if {$count >= round(([llength $strips] + 1) * double($core_total) / $core_chains)} {
    lappend strips $strip
    set strip {}
  }
}
if {[llength $strips] != $core_chains} {
  error "scan_stitch.tcl: $core_total clk_core flops gave [llength $strips] strips"
}
foreach pair $indices strip $strips {
  set index [lindex $pair 0]
  set chain_domain($index) clk_core
  set chain_flops($index) [chain_walk $strip]
}

# Stitching
# Each SI leaves the tie-low net for scan_in or the previous flop's QN. The
# last QN takes over scan_out from the RTL's tie cell.
set tie [$block findInst scan_tie_low]
foreach index [lsort -integer [array names chain_flops]] {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $chain_flops($index) {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set old [$output getNet]
  foreach iterm [$old getITerms] {
    set cell [$iterm getInst]
    if {![string match TIE* [[$cell getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$index\] is driven by [$cell getName], not a tie cell"
    }
    odb::dbInst_destroy $cell
  }
  $output disconnect
  odb::dbNet_destroy $old
  $output connect $previous
}
if {$tie ne "NULL"} {
  set tie_net [$block findNet scan_tie_low]
  if {[llength [$tie_net getITerms]] > 1} {
    error "scan_stitch.tcl: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied low"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}

# Chain report, read by the scan checks and the shift simulation
# Every flop inverts, because SDFH has only QN.
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-7s %-9s %-11s %-s" chain length domain inversions "first last"]
foreach index [lsort -integer [array names chain_flops]] {
  set length [llength $chain_flops($index)]
  puts $report [format "%-6d %-7d %-9s %-11d %s %s" $index $length $chain_domain($index) $length \
    [[lindex $chain_flops($index) 0] getName] [[lindex $chain_flops($index) end] getName]]
  puts "Scan chain $index: $length flops on $chain_domain($index)"
}
close $report
puts "Scan stitch: [llength $flops] flops on [array size chain_flops] chains, [dict size $follower] synchronizer pairs kept together"
