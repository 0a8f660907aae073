# Read-back of one corner's timing model against the port slacks of the final layout

set corner $::env(VIEWS_CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design sunshine_dfa_chip

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# A model slack may differ from the layout's by a quarter of the 8 ps hold uncertainty at most.
set tolerance 2.0

# Clock pins carry no port budget, and the resets are bounded by set_max_delay
# -ignore_clock_latency, which a check arc of the model cannot hold.
set skipped {rst_core_n rst_pkt_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend skipped [get_full_name $source] }
}

set layout_slacks {}
set table [open $::env(VIEWS_SLACKS)]
while {[gets $table line] >= 0} {
  dict set layout_slacks [lindex $line 0] [lrange $line 1 end]
}
close $table

set faults {}
set compared 0
set worst {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} continue
  if {![dict exists $layout_slacks $name]} {
    lappend faults "$name has no slack from the layout"
    continue
  }
  lassign [dict get $layout_slacks $name] direction layout_setup layout_hold
  dict unset layout_slacks $name
  foreach check {setup hold} layout [list $layout_setup $layout_hold] model [list [get_property $port slack_max] [get_property $port slack_min]] {
    set kind "$direction $check"
    if {$layout eq "INF" || $model eq "INF"} {
      if {$layout ne $model} { lappend faults "$name $check: $model ps at the model, $layout ps in the layout" }
      continue
    }
    incr compared
    set difference [expr {$model - $layout}]
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 1])} {
      dict set worst $kind [list $name $difference $layout]
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s: %.2f ps at the model, %.2f ps in the layout" $name $check $model $layout]
    }
  }
}
foreach name [dict keys $layout_slacks] {
  if {$name ni $skipped} { lappend faults "$name is missing at the model" }
}
if {!$compared} { lappend faults "no port check was compared" }

foreach name {rst_core_n rst_pkt_n} {
  if {[dict exists $layout_slacks $name]} {
    puts [format "model: %s, %s not compared, its bound has %.2f ps of slack in the layout" $corner $name [lindex [dict get $layout_slacks $name] 1]]
  }
}
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] name difference layout
  puts [format "model: %s, %s, largest difference %+.2f ps at %s (layout slack %.2f ps)" $corner $kind $difference $name $layout]
}
foreach fault [lrange $faults 0 19] { puts "model: FAIL $corner $fault" }
if {[llength $faults]} { error "$corner model differs from the layout at [llength $faults] port checks beyond $tolerance ps" }
puts "model: $corner, $compared port checks within $tolerance ps of the layout"
