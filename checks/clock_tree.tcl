# Clock tree: insertion delay and skew at the registers and the macros' clock pins, one corner a session
# Environment: ODB_FILE (a database after clock tree synthesis), SDC_FILE (the functional SDC),
# CORNER (slow or fast), SPEF_FILE (optional, parasitics of a routed database; otherwise they are estimated
# from placement)

# Our own bar: registers within 10% of the period, and every macro clock pin in that same window
set skew_share 0.10
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Libraries of one corner
# A corner gets a session of its own, because with two corners loaded the
# arrivals that the timer reports can mix slow and fast delays.
set codes {slow SS fast FF}
if {![info exists ::env(CORNER)] || ![dict exists $codes $::env(CORNER)]} {
  puts "FAIL CORNER must be slow or fast"
  exit 1
}
set corner $::env(CORNER)
set code [dict get $codes $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach library [list AO_${flavor}_${code}_nldm_211120.lib.gz INVBUF_${flavor}_${code}_nldm_220122.lib.gz \
                     OA_${flavor}_${code}_nldm_211120.lib.gz SIMPLE_${flavor}_${code}_nldm_211120.lib.gz \
                     SEQ_${flavor}_${code}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$library
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

if {[catch {read_db $::env(ODB_FILE)} message]} {
  puts "FAIL cannot read the database: $message"
  exit 1
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "FAIL cannot read the SDC: $message"
  exit 1
}
set block [ord::get_db_block]

# The derates are cleared so that skew is the tree's own, not on-chip variation without pessimism removal.
unset_timing_derate
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  if {[catch {read_spef $::env(SPEF_FILE)} message]} {
    puts "FAIL cannot read the parasitics: $message"
    exit 1
  }
} else {
  estimate_parasitics -placement
}

# A clock port that still drives many pins has no tree
foreach clock {clk_core clk_pkt} {
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    fail "$clock: no such net"
    continue
  }
  set fanout [llength [$net getITerms]]
  if {$fanout > 16} {
    fail "$clock: the port drives $fanout pins directly, so no tree is built"
  }
}

# Clock pins of the flops and the macros, by clock
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    set kind registers
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$kind eq "registers" && [[$iterm getMTerm] getName] ne "CLK"} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    foreach clock [get_property $pin clocks] {
      dict lappend sinks "[get_name $clock] $kind" $pin
    }
  }
}

# Arrivals at the rising edge
# The earliest sink is taken from the early arrivals and the latest from the
# late ones, as report_clock_latency does. Even without derates the timer's
# early and late arrivals differ by 5% or so, from the loads and slews that
# each side takes, so the late arrivals' own spread is given as well.
proc spread {pins} {
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set total 0.0
  foreach value $late {
    set total [expr {$total + $value}]
  }
  return [list [tcl::mathfunc::min {*}$early] [expr {$total / [llength $late]}] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$late]]
}

set rows {}
foreach clock {clk_core clk_pkt} {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq ""} {
    fail "$clock: not defined by the SDC"
    continue
  }
  set period [get_property $clock_object period]
  set window [expr {$skew_share * $period}]
  set registers {}
  set macros {}
  if {[dict exists $sinks "$clock registers"]} {
    set registers [dict get $sinks "$clock registers"]
  }
  if {[dict exists $sinks "$clock macros"]} {
    set macros [dict get $sinks "$clock macros"]
  }
  if {![llength $registers]} {
    fail "$clock: no register clock pin found"
    continue
  }

  lassign [spread $registers] low mean high late_low
  set skew [expr {$high - $low}]
  set text [format "%s %s registers (%d): insertion delay %.1f / %.1f / %.1f ps, skew %.1f ps, limit %.1f ps" \
    $clock $corner [llength $registers] $low $mean $high $skew $window]
  if {$skew > $window} {
    fail $text
  } else {
    puts "PASS $text"
  }
  lappend rows [list $clock $corner registers [llength $registers] $low $high $skew [expr {$high - $late_low}] $window]

  if {![llength $macros]} {
    puts "PASS $clock $corner macros: no macro clock pin on this clock"
    continue
  }
  lassign [spread $macros] macro_low macro_mean macro_high macro_late_low
  set combined [expr {max($high, $macro_high) - min($low, $macro_low)}]
  set text [format "%s %s macros (%d pins): insertion delay %.1f / %.1f / %.1f ps, skew with the registers %.1f ps, limit %.1f ps" \
    $clock $corner [llength $macros] $macro_low $macro_mean $macro_high $combined $window]
  if {$combined > $window} {
    fail $text
  } else {
    puts "PASS $text"
  }

  # Bank clock pins hang on the register tree at the top of the bank row, so
  # their insertion is shown against the registers' mean arrival.
  set bank_pins [lsearch -all -inline -glob [lmap pin $macros {get_full_name $pin}] *u_bank.u_ram/clk]
  if {[llength $bank_pins]} {
    lassign [spread [get_pins $bank_pins]] bank_low bank_mean bank_high
    puts [format "INFO %s %s banks (%d clock pins): insertion delay %.1f / %.1f / %.1f ps, %+.1f / %+.1f ps against the registers' mean of %.1f ps" \
      $clock $corner [llength $bank_pins] $bank_low $bank_mean $bank_high [expr {$bank_low - $mean}] \
      [expr {$bank_high - $mean}] $mean]
  }
  lappend rows [list $clock $corner macros [llength $macros] $macro_low $macro_high [expr {$macro_high - $macro_low}] \
    [expr {$macro_high - $macro_late_low}] ""]
  lappend rows [list $clock $corner "all sinks" [expr {[llength $registers] + [llength $macros]}] \
    [expr {min($low, $macro_low)}] [expr {max($high, $macro_high)}] $combined \
    [expr {max($high, $macro_high) - min($late_low, $macro_late_low)}] $window]
}

# Table, in ps
set rule [string repeat - 98]
puts $rule
puts [format "%-9s %-6s %-10s %6s %15s %15s %9s %11s %9s" clock corner sinks count "insertion min" "insertion max" \
  skew "late spread" limit]
puts $rule
foreach row $rows {
  lassign $row clock corner kind count low high skew late_spread limit
  puts [format "%-9s %-6s %-10s %6d %15.1f %15.1f %9.1f %11.1f %9s" $clock $corner $kind $count $low $high $skew \
    $late_spread [expr {$limit eq "" ? "" : [format %.1f $limit]}]]
}
puts $rule

if {$failures} {
  exit 1
}
