# Scan chain targets on the stitched database (ODB_FILE) against the chain report (SCAN_REPORT)

set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set expected_chains 16

# Clock port behind a clock net, through clock gates, buffers and inverters
proc clock_port {net} {
  if {[info exists ::clock_port_of($net)]} {
    return $::clock_port_of($net)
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
    } elseif {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    }
  }
  set ::clock_port_of($net) $port
  return $port
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters
# Each result is {kind object inversions}, kind being SI or PORT.
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list PORT [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list SI $inst $inverted]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inverted + 1}]]
    }
  }
  return $found
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# Chains, walked from each scan_in port
set broken {}
set visited [dict create]
for {set index 0} {$index < $expected_chains} {incr index} {
  set chain($index) {}
  set inversions($index) 0
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  while {1} {
    set loads [scan_loads $net 0]
    set inputs [lsearch -all -inline -index 0 $loads SI]
    set outputs [lsearch -all -inline -index 0 $loads PORT]
    if {[llength $inputs] == 0 && [llength $outputs] == 1 &&
        [lindex $outputs 0 1] eq "scan_out\[$index\]"} {
      incr inversions($index) [lindex $outputs 0 2]
      break
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 0} {
      set at [expr {[llength $chain($index)] ? [[lindex $chain($index) end] getName] : "scan_in\[$index\]"}]
      lappend broken "chain $index after $at reaches [llength $inputs] scan inputs and [lmap item $outputs {lindex $item 1}]"
      set chain($index) {}
      break
    }
    lassign [lindex $inputs 0] kind flop inverted
    if {[dict exists $visited $flop]} {
      lappend broken "chain $index loops at [$flop getName]"
      set chain($index) {}
      break
    }
    dict set visited $flop $index
    lappend chain($index) $flop
    incr inversions($index) [expr {$inverted + 1}]
    set net [[$flop findITerm QN] getNet]
  }
}
set complete [expr {$expected_chains - [llength $broken]}]
verdict chain_count [expr {[llength $broken] == 0}] \
  "$complete of $expected_chains chains run unbroken from scan_in to scan_out[expr {[llength $broken] ? ", [lrange $broken 0 3]" : ""}]"

set missing [lmap flop $flops {expr {[dict exists $visited $flop] ? [continue] : [$flop getName]}}]
verdict coverage [expr {[llength $missing] == 0}] \
  "[dict size $visited] of [llength $flops] scan flops on a chain[expr {[llength $missing] ? ", not on any: [llength $missing], first [lrange $missing 0 4]" : ""}]"

# Domains
set pkt_flops [llength [lmap flop $flops {expr {$domain($flop) eq "clk_pkt" ? $flop : [continue]}}]]
set pkt_chains {}
set core_lengths {}
set mixed {}
for {set index 0} {$index < $expected_chains} {incr index} {
  set ports [lsort -unique [lmap flop $chain($index) {set domain($flop)}]]
  set chain_domain($index) [join $ports +]
  if {[llength $ports] > 1 || [lindex $ports 0] ni {clk_core clk_pkt}} {
    lappend mixed "chain $index on $chain_domain($index)"
  } elseif {$ports eq "clk_pkt"} {
    lappend pkt_chains $index
  } else {
    lappend core_lengths [llength $chain($index)]
  }
}
verdict chain_domains [expr {[llength $mixed] == 0}] \
  "every chain on one clock[expr {[llength $mixed] ? ", but [lrange $mixed 0 3]" : ""}]"

# The constraints time scan_in[15] and scan_out[15] on clk_pkt.
set pkt_chain 15
set pkt_length [expr {[llength $pkt_chains] == 1 ? [llength $chain([lindex $pkt_chains 0])] : 0}]
verdict pkt_chain [expr {$pkt_chains eq $pkt_chain && $pkt_length == $pkt_flops}] \
  "clk_pkt chains: [join $pkt_chains] (expected $pkt_chain), holding $pkt_length of $pkt_flops clk_pkt flops"

set shortest [expr {[llength $core_lengths] ? [tcl::mathfunc::min {*}$core_lengths] : 0}]
set longest [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] : 0}]
verdict core_balance [expr {[llength $core_lengths] == $expected_chains - 1 && $shortest > 0 &&
                            $longest <= 1.1 * $shortest}] \
  "[llength $core_lengths] clk_core chains of $shortest to $longest flops (limit 10%)"

# Synchronizer first stages
# None may end a chain, and none may feed a scan input other than its own
# second stage, because the crossing check takes a first stage that feeds any
# other flop as a broken synchronizer.
set first_stages 0
set faults {}
foreach flop $flops {
  set register [lindex [split [$flop getName] \$] 0]
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?$} $register -> prefix bit]} {
    continue
  }
  incr first_stages
  if {![dict exists $visited $flop]} {
    continue
  }
  set index [dict get $visited $flop]
  if {$flop eq [lindex $chain($index) end]} {
    lappend faults "[$flop getName] ends chain $index"
  }
  foreach load [scan_loads [[$flop findITerm QN] getNet] 0] {
    set name [expr {[lindex $load 0] eq "SI" ? [[lindex $load 1] getName] : [lindex $load 1]}]
    if {[lindex [split $name \$] 0] ne "$prefix.q$bit"} {
      lappend faults "[$flop getName] feeds $name"
    }
  }
}
verdict synchronizers [expr {$first_stages > 0 && [llength $faults] == 0}] \
  "$first_stages first stages, none at a chain's end or feeding another flop's SI[expr {[llength $faults] ? ", but [lrange $faults 0 3]" : ""}]"

# Chain report
set differences {}
set listed {}
if {[catch {open $::env(SCAN_REPORT)} report]} {
  lappend differences "no report at $::env(SCAN_REPORT)"
} else {
  gets $report
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    lassign [regexp -inline -all {\S+} $line] index length port inverted first last
    lappend listed $index
    if {![info exists chain($index)] || [llength $chain($index)] == 0} {
      lappend differences "chain $index is listed but not traced"
      continue
    }
    set traced [list [llength $chain($index)] $chain_domain($index) $inversions($index) \
      [[lindex $chain($index) 0] getName] [[lindex $chain($index) end] getName]]
    if {$traced ne [list $length $port $inverted $first $last]} {
      lappend differences "chain $index is listed as {$length $port $inverted} and traced as {[lrange $traced 0 2]}"
    }
  }
  close $report
}
verdict report [expr {[llength $differences] == 0 && [llength $listed] == $expected_chains}] \
  "[llength $listed] chains listed, matching the database in length, clock, inversions and ends[expr {[llength $differences] ? ", but [lrange $differences 0 3]" : ""}]"

if {$failures > 0} {
  puts "check_scan: $failures checks failed"
  exit 1
}
puts "check_scan: all checks passed"
