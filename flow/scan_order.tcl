# Scan chains ordered again along the built clock tree, ahead of hold repair

set block [ord::get_db_block]
set core_chains 15
set pkt_chain 15

proc order_is_repeater {inst} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}

proc order_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# Chain ends
# The first SI of chain i hangs on the net that scan_in[i] reaches through
# its port buffer. The pin that takes the last QN is the last pin on the way
# back from scan_out[i] before that way meets other loads.
proc order_head_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [order_is_scan_flop [$iterm getInst]]} {
      return $net
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [order_is_repeater $inst]} {
      set head [order_head_net [[order_output $inst] getNet]]
      if {$head ne ""} {
        return $head
      }
    }
  }
  return ""
}

proc order_tail_pin {bterm} {
  set pin [list bterm $bterm]
  set net [$bterm getNet]
  while {1} {
    set loads [expr {[llength [$net getBTerms]] + [llength [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $loads != 1 || ![order_is_repeater $driver]} {
      return $pin
    }
    set input [$driver findITerm A]
    set pin [list iterm $input]
    set net [$input getNet]
  }
}

for {set index 0} {$index <= $pkt_chain} {incr index} {
  set head($index) [order_head_net [[$block findBTerm "scan_in\[$index\]"] getNet]]
  if {$head($index) eq ""} {
    error "scan_order.tcl: scan_in\[$index\] reaches no scan input"
  }
  set tail($index) [order_tail_pin [$block findBTerm "scan_out\[$index\]"]]
}

# Synchronizer pairs, kept together as in the placement stitch
set flop_named [dict create]
foreach inst [$block getInsts] {
  if {[order_is_scan_flop $inst]} {
    dict set flop_named [lindex [split [$inst getName] \$] 0] $inst
  }
}
set follower [dict create]
set seconds [dict create]
dict for {register flop} $flop_named {
  if {[regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} $register -> prefix bit]} {
    set second [dict get $flop_named "$prefix.q$bit"]
    dict set follower $flop $second
    dict set seconds $second 1
  }
}

# Depth-first walk of a clock tree
# Chain neighbours on one leaf net meet hold at the fast corner unaided, while
# a link between leaves pays the derates on every clock stage below their
# common buffer. The walk keeps each chain within a leaf as long as it can and
# takes the children of every buffer earliest clocked first, so that a chain
# leaves each subtree at its latest leaf and enters the next at its earliest.
# Each node returns {arrival leaves}: the mean slow-corner arrival at its scan
# flops and its leaves in chain order.
proc order_walk {net} {
  set children {}
  set own {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[order_is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      if {![dict exists $::order_seconds $inst]} {
        lappend own $inst
      }
    } elseif {[order_is_repeater $inst] || [string match ICG* $master]} {
      set child [order_walk [[order_output $inst] getNet]]
      if {[llength [lindex $child 1]] > 0} {
        lappend children $child
      }
    }
  }
  if {[llength $own] > 0} {
    set total 0.0
    foreach flop $own {
      set total [expr {$total + [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]}]
    }
    lappend children [list [expr {$total / [llength $own]}] [list $own]]
  }
  set leaves {}
  set total 0.0
  set count 0
  foreach child [lsort -real -increasing -index 0 $children] {
    lappend leaves {*}[lindex $child 1]
    set weight [llength [lindex $child 1]]
    set total [expr {$total + [lindex $child 0] * $weight}]
    incr count $weight
  }
  list [expr {$count ? $total / $count : 0.0}] $leaves
}

# Flops of one leaf by nearest neighbour, from the end of the chain so far
proc order_leaf {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend order $flop
    lassign [$flop getLocation] x y
  }
  return $order
}

# Flop sequence of a clock, synchronizer pairs as units
proc order_clock {block port} {
  set box [[$block findBTerm $port] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set sequence {}
  foreach leaf [lindex [order_walk [[$block findBTerm $port] getNet]] 1] {
    foreach flop [order_leaf $leaf $x $y] {
      set unit [list $flop]
      if {[dict exists $::order_follower $flop]} {
        lappend unit [dict get $::order_follower $flop]
      }
      lappend sequence $unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }
  return $sequence
}
set ::order_seconds $seconds
set ::order_follower $follower

# clk_core: the sequence cut into chains of equal flop count, matched to the
# port pairs from west to east by their mean x
#
# The chain ends are the port registers of scan_in and scan_out, which sign-off
# holds to the registers' mean clock arrival (port skew). A cut at an exact
# count fell where it fell: in release 1.1 chain 6 ended on a flop of a late
# leaf, 42.6 ps after the mean at the slow corner, and the walk's first and
# last flops are its earliest and latest leaves. So the sequence is read as a
# ring and each cut, the first one included, takes the unit boundary within
# cut_window units of the equal count whose flops on either side are clocked
# nearest the mean. Chain lengths then differ by at most twice the window, well
# within the 10% that the specification allows.
set core_units [order_clock $block clk_core]
set core_total 0
foreach unit $core_units {
  incr core_total [llength $unit]
}
set unit_count [llength $core_units]
set cut_window 20
set arrivals {}
set arrival_sum 0.0
foreach unit $core_units {
  set times [lmap flop $unit {get_property [get_pins [$flop getName]/CLK] arrival_max_rise}]
  lappend arrivals [list [lindex $times 0] [lindex $times end]]
  foreach time $times {
    set arrival_sum [expr {$arrival_sum + $time}]
  }
}
set core_mean [expr {$arrival_sum / $core_total}]
# Cost of a cut before unit index k: the chain before it ends on unit k-1 and
# the next begins on unit k.
proc order_cut_cost {k} {
  set count [llength $::order_arrivals]
  set before [lindex $::order_arrivals [expr {($k - 1 + $count) % $count}] 1]
  set after [lindex $::order_arrivals [expr {$k % $count}] 0]
  expr {abs($before - $::order_mean) + abs($after - $::order_mean)}
}
set ::order_arrivals $arrivals
set ::order_mean $core_mean
set start 0
set start_cost 1e18
for {set k [expr {-$cut_window}]} {$k <= $cut_window} {incr k} {
  set cost [order_cut_cost [expr {($k + $unit_count) % $unit_count}]]
  if {$cost < $start_cost} {
    set start [expr {($k + $unit_count) % $unit_count}]
    set start_cost $cost
  }
}
set core_units [concat [lrange $core_units $start end] [lrange $core_units 0 [expr {$start - 1}]]]
set arrivals [concat [lrange $arrivals $start end] [lrange $arrivals 0 [expr {$start - 1}]]]
set ::order_arrivals $arrivals
set cuts [list 0]
set position 0
set counted 0
for {set chain 1} {$chain < $core_chains} {incr chain} {
  set aim [expr {round($chain * double($core_total) / $core_chains)}]
  while {$counted + [llength [lindex $core_units $position]] <= $aim} {
    incr counted [llength [lindex $core_units $position]]
    incr position
  }
  set best $position
  set best_cost 1e18
  for {set k [expr {$position - $cut_window}]} {$k <= $position + $cut_window} {incr k} {
    if {$k <= [lindex $cuts end] || $k >= $unit_count} {
      continue
    }
    set cost [order_cut_cost $k]
    if {$cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  lappend cuts $best
}
lappend cuts $unit_count
set pieces {}
set ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set piece {}
  foreach unit [lrange $core_units [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]] {
    lappend piece {*}$unit
  }
  lappend pieces $piece
  lappend ends [format "%+.1f/%+.1f" \
    [expr {[lindex $arrivals [lindex $cuts $chain] 0] - $core_mean}] \
    [expr {[lindex $arrivals [expr {[lindex $cuts [expr {$chain + 1}]] - 1}] 1] - $core_mean}]]
}
puts [format "Scan order: clk_core ring started at unit %d of %d; chain ends against the mean arrival of %.1f ps (first/last flop): %s" \
  $start $unit_count $core_mean $ends]
if {[llength $pieces] != $core_chains} {
  error "scan_order.tcl: $core_total clk_core flops gave [llength $pieces] chains"
}
set keyed {}
foreach piece $pieces {
  set sum 0.0
  foreach flop $piece {
    set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
  }
  lappend keyed [list [expr {$sum / [llength $piece]}] $piece]
}
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  set sum 0.0
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set box [[$block findBTerm $name] getBBox]
    set sum [expr {$sum + [$box xMin]}]
  }
  lappend ports [list $index $sum]
}
foreach port [lsort -real -index 1 $ports] item [lsort -real -index 0 $keyed] {
  set chain_flops([lindex $port 0]) [lindex $item 1]
}

# clk_pkt: one chain
set chain_flops($pkt_chain) [concat {*}[order_clock $block clk_pkt]]

# A flop that the walk did not reach would drop out of every chain.
set ordered 0
foreach index [array names chain_flops] {
  incr ordered [llength $chain_flops($index)]
}
if {$ordered != [dict size $flop_named]} {
  error "scan_order.tcl: the clock trees reach $ordered of [dict size $flop_named] scan flops"
}

# Stitching
# Every SI and chain end moves to its new net. A repeater that loses all of
# its loads on the way is removed.
set emptied {}
foreach index [lsort -integer [array names chain_flops]] {
  set previous $head($index)
  foreach flop $chain_flops($index) {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      lappend emptied $old
    }
    set previous [[$flop findITerm QN] getNet]
  }
  # The way to scan_out can pass a held port buffer, which is released for the move.
  lassign $tail($index) kind pin
  set old [$pin getNet]
  if {$old ne $previous} {
    set held [expr {$kind eq "iterm" && [[$pin getInst] isDoNotTouch]}]
    if {$held} {
      [$pin getInst] setDoNotTouch 0
    }
    $pin disconnect
    $pin connect $previous
    if {$held} {
      [$pin getInst] setDoNotTouch 1
    }
    lappend emptied $old
  }
}

set removed 0
while {[llength $emptied] > 0} {
  set net [lindex $emptied 0]
  set emptied [lrange $emptied 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "" || ![order_is_repeater $driver] || [$driver isDoNotTouch]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend emptied $input
  }
}

# Leaf crossings left on the chains
set crossings 0
set links 0
foreach index [lsort -integer [array names chain_flops]] {
  set previous ""
  foreach flop $chain_flops($index) {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne ""} {
      incr links
      if {$leaf ne $previous} {
        incr crossings
      }
    }
    set previous $leaf
  }
  puts "Scan order: chain $index, [llength $chain_flops($index)] flops"
}
puts "Scan order: $links links, $crossings of them between leaf nets; $removed repeaters left without loads removed"
