# Hold buffers of a routed layout by cause: for each group of padded endpoints, the launch and capture clock
# arrivals, their common clock point, the share of the difference that is derate below that point, the data
# path's own minimum delay without the hold buffers, the hold time and the uncertainty.
# Environment: ODB_FILE (a routed database), SPEF_FILE (its parasitics), CORNER (fast or slow; default fast),
# GROUPS (rows of the table; default 25), PORT_CLOCK (a clock whose port registers are traced; default clk_core)
# Reading only: the database is not written.

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL hold_causes: $text"
}

# Libraries of one corner, in a session of its own
set codes {slow SS fast FF}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
if {![dict exists $codes $corner]} {
  puts "FAIL hold_causes: CORNER must be slow or fast"
  exit 1
}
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
foreach name {ODB_FILE SPEF_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL hold_causes: $name is not set or does not exist"
    exit 1
  }
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  puts "FAIL hold_causes: cannot read the database: $message"
  exit 1
}
# The constraints that hold repair worked against: the flow's, for the built tree, with scan_en free
set ::clock_tree_built 1
if {[catch {read_sdc constraints/sunshine_dfa_flow.sdc} message]} {
  puts "FAIL hold_causes: cannot read the SDC: $message"
  exit 1
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  puts "FAIL hold_causes: cannot read the parasitics: $message"
  exit 1
}
set block [ord::get_db_block]
set groups_shown [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 25}]
set port_clock [expr {[info exists ::env(PORT_CLOCK)] ? $::env(PORT_CLOCK) : "clk_core"}]
set early_derate 0.95
set late_derate 1.05

proc is_hold_buffer {inst} {
  expr {[regexp {^hold\d+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
proc is_repeater {inst} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[$inst getMaster] getName]
}
proc pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# End pins behind a net, through buffers and inverters
proc end_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set output [pin_of $inst 1]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend pins {*}[end_pins [$output getNet]]
    }
  }
  return $pins
}

# Clock path of a clock pin, as the driving instances from the pin up to the port: through buffers, inverters
# and the clock input of a clock gate
proc clock_drivers {inst_name pin_name} {
  global block
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set drivers {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend drivers [$driver getName]
    set master [[$driver getMaster] getName]
    set next NULL
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set name [[$input getMTerm] getName]
      if {[string match ICG* $master] ? $name eq "CLK" : 1} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return $drivers
}

proc output_pin {inst_name} {
  global block
  set iterm [pin_of [$block findInst $inst_name] 1]
  return [get_pins "$inst_name/[[$iterm getMTerm] getName]"]
}

# Register and memory pins grouped by name, with every index replaced by *
proc group_name {pin_name} {
  set inst [file dirname $pin_name]
  set pin [file tail $pin_name]
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst pin]} {
  }
  set inst [lindex [split $inst \$] 0]
  regsub -all {\\?\[[0-9]+\\?\]} $inst {[*]} inst
  regsub -all {\\?\[[0-9]+\\?\]} $pin {[*]} pin
  regsub -all {_[0-9]+$} $pin {} pin
  return "$inst/$pin"
}

# Hold buffers and the end pins that each pads
set buffers_of_end [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_count
  set output [pin_of $inst 1]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "[$inst getName] drives nothing"
    continue
  }
  set ends [end_pins [$output getNet]]
  if {![llength $ends]} {
    fail "[$inst getName] reaches no end pin"
    continue
  }
  # A buffer that pads several end pins is counted once, at the first.
  dict incr buffers_of_end [lindex [lsort $ends] 0]
  foreach end [lsort $ends] {
    if {![dict exists $buffers_of_end $end]} {
      dict set buffers_of_end $end 0
    }
  }
}
if {$hold_count == 0} {
  puts "FAIL hold_causes: the database holds no hold buffers"
  exit 1
}

# A padded pin inside a path, at a gate's input, counts with the end of its worst hold path.
set merged [dict create]
dict for {end buffers} $buffers_of_end {
  set pin [get_pins -quiet $end]
  if {$pin ne "" && ![llength [find_timing_paths -path_delay min -to $pin -group_path_count 1]]} {
    set through [find_timing_paths -path_delay min -through $pin -group_path_count 1]
    if {[llength $through]} {
      set end [get_full_name [get_property [lindex $through 0] endpoint]]
    }
  }
  dict set merged $end [expr {([dict exists $merged $end] ? [dict get $merged $end] : 0) + $buffers}]
}
set buffers_of_end $merged

# Each padded end pin's worst hold path, taken apart
set rows {}
set untimed {}
foreach end [dict keys $buffers_of_end] {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    lappend untimed $end
    continue
  }
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    # An SI pin with scan_en free, or a pin that no clocked path reaches
    lappend untimed $end
    continue
  }
  set path_end [lindex $ends 0]
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set start_name [get_full_name $start_pin]
  set start_inst [file dirname $start_name]
  if {[regexp {^(.*)/[^/]+$} $start_name -> start_inst]} {
  }
  set start_cell [$block findInst $start_inst]
  if {$start_cell eq "NULL"} {
    # Launched by a port
    set launch_clock 0.0
    set launch_drivers {}
  } else {
    set launch_clock [get_property [get_pins $start_inst/CLK] arrival_min_rise]
    set launch_drivers [clock_drivers $start_inst CLK]
  }
  regexp {^(.*)/([^/]+)$} $end -> end_inst end_pin
  # The capture clock pin, from the path, since a memory may have two
  set clock_pin [file tail [get_full_name [[$path_end target_clk_path] pin]]]
  set capture_drivers [clock_drivers $end_inst $clock_pin]
  set capture_clock [expr {[$path_end target_clk_delay] * 1e12}]
  set crpr [expr {abs([$path_end check_crpr]) * 1e12}]
  set hold_time [expr {[$path_end margin] * 1e12}]
  set slack [expr {[$path_end slack] * 1e12}]
  set arrival [expr {[$path_end data_arrival_time] * 1e12}]
  set required [expr {[$path_end data_required_time] * 1e12}]
  set uncertainty [expr {$required - ($capture_clock - $crpr + $hold_time)}]

  # Delay of the hold buffers on the path, from each one's input to its output
  set padding 0.0
  set previous ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {[regexp {^(hold\d+)/} $name -> cell] && $previous ne "" && [string match "$cell/*" [lindex $previous 0]]} {
      set padding [expr {$padding + $time - [lindex $previous 1]}]
    }
    set previous [list $name $time]
  }

  # Common clock point: the first driver on both clock paths, counted from the register
  set common ""
  foreach driver $capture_drivers {
    if {$driver in $launch_drivers} {
      set common $driver
      break
    }
  }
  if {$common ne ""} {
    set common_pin [output_pin $common]
    set common_early [get_property $common_pin arrival_min_rise]
    set common_late [get_property $common_pin arrival_max_rise]
    set launch_below [expr {($launch_clock - $common_early) / $early_derate}]
    set capture_below [expr {($capture_clock - $common_late) / $late_derate}]
    set derate_share [expr {($launch_clock - $common_early) * 0 + ($launch_below * (1 - $early_derate)) + \
      ($capture_below * ($late_derate - 1))}]
    set skew [expr {$capture_below - $launch_below}]
  } else {
    set common_late 0.0
    set launch_below [expr {$launch_clock / $early_derate}]
    set capture_below [expr {$capture_clock / $late_derate}]
    set derate_share [expr {$launch_below * (1 - $early_derate) + $capture_below * ($late_derate - 1)}]
    set skew [expr {$capture_below - $launch_below}]
    set common PORT
  }
  set data [expr {$arrival - $launch_clock}]
  set data_own [expr {$data - $padding}]
  # Slack that the path would have without its hold buffers
  set bare [expr {$slack - $padding}]
  lappend rows [list $end [group_name $start_name] [group_name $end] [dict get $buffers_of_end $end] $launch_clock \
    $capture_clock $common $common_late $skew $derate_share $data_own $padding $hold_time $uncertainty $slack $bare \
    [llength $launch_drivers] [llength $capture_drivers]]
}

if {[llength $untimed]} {
  puts "hold_causes: [llength $untimed] padded end pins have no timed hold path at $corner (first: [lrange $untimed 0 2])"
}

# Groups by launch and capture name
set groups [dict create]
foreach row $rows {
  lassign $row end launch capture buffers
  dict lappend groups "$launch -> $capture" $row
}
proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {!$count} {
    return 0.0
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}
set summary {}
dict for {key members} $groups {
  set buffers 0
  foreach member $members {
    incr buffers [lindex $member 3]
  }
  set commons {}
  foreach member $members {
    dict incr commons [lindex $member 6]
  }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $commons] 0]
  set columns {}
  foreach index {4 5 7 8 9 10 12 13 16 17} {
    lappend columns [median [lmap member $members {lindex $member $index}]]
  }
  set worst [tcl::mathfunc::min {*}[lmap member $members {lindex $member 15}]]
  lappend summary [list $key $buffers [llength $members] $common {*}$columns $worst \
    [median [lmap member $members {lindex $member 15}]]]
}
set summary [lsort -integer -index 1 -decreasing $summary]

# The cause of a group: what takes the data path's own delay below the hold need
proc cause {skew derate data hold uncertainty {launch_levels 1}} {
  # A port launches at the registers' mean arrival through its input delay.
  if {$launch_levels == 0} {
    return "port"
  }
  set need [expr {$hold + $uncertainty}]
  set terms [list skew $skew derate $derate "hold time" [expr {$need - $data}]]
  set best ""
  set best_value -1e9
  foreach {name value} $terms {
    if {$value > $best_value} {
      set best $name
      set best_value $value
    }
  }
  return $best
}

set rule [string repeat - 150]
puts "Hold buffers by group of padded end pins, $corner corner (ps, medians over a group's end pins)"
puts "launch: launch clock arrival (early); capture: capture clock arrival (late); common: the common clock point"
puts "and its late arrival; skew: capture minus launch below the common point without derate; derate: what the"
puts "derates add below it; data: clock-to-output and data path without the hold buffers; hold: the end pin's hold"
puts "time; unc: uncertainty; bare: slack without the hold buffers (worst / median); levels: clock drivers on the"
puts "launch / capture path"
puts $rule
set shown 0
set total_buffers 0
foreach item $summary {
  incr total_buffers [lindex $item 1]
}
foreach item $summary {
  if {$shown >= $groups_shown} {
    break
  }
  incr shown
  lassign $item key buffers count common launch capture common_late skew derate data hold uncertainty \
    launch_levels capture_levels worst bare
  puts [format "%2d %s" $shown $key]
  puts [format "   buffers %4d  ends %4d  launch %6.1f  capture %6.1f  common %s at %.1f  skew %+6.1f  derate %5.1f  data %5.1f  hold %5.1f  unc %4.1f  bare %+6.1f / %+6.1f  levels %d / %d  cause: %s" \
    $buffers $count $launch $capture $common $common_late $skew $derate $data $hold $uncertainty $worst $bare \
    [expr {int($launch_levels)}] [expr {int($capture_levels)}] \
    [cause $skew $derate $data $hold $uncertainty $launch_levels]]
}
puts $rule
set shown_buffers 0
foreach item [lrange $summary 0 [expr {$shown - 1}]] {
  incr shown_buffers [lindex $item 1]
}
puts [format "hold_causes: %d hold buffers, %d padded end pins in %d groups; the %d groups above hold %d buffers" \
  $hold_count [dict size $buffers_of_end] [dict size $groups] $shown $shown_buffers]

# Buffers by cause over all groups
foreach name {skew derate "hold time" port} {
  set by_cause($name) 0
}
foreach item $summary {
  lassign $item key buffers count common launch capture common_late skew derate data hold uncertainty launch_levels
  incr by_cause([cause $skew $derate $data $hold $uncertainty $launch_levels]) $buffers
}
foreach name {skew derate "hold time" port} {
  puts [format "hold_causes: cause %-9s %5d buffers" $name $by_cause($name)]
}

# Port registers of one clock: each one's clock arrival against the registers' mean, and its clock path
proc start_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set input [pin_of $inst 0]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    return [start_of [$input getNet]]
  }
  return ""
}
set clock [get_clocks -quiet $port_clock]
if {$clock eq ""} {
  fail "$port_clock is not a clock of the SDC"
} else {
  set total 0.0
  set registers [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[regexp {^(scan_en|scan_mode|test_mode|rst)} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set cells [lmap end [end_pins $net] {regsub {/[^/]+$} $end {}}]
    } else {
      set cells [list [start_of $net]]
    }
    foreach cell $cells {
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet $cell/CLK]
      if {$pin eq "" || [lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $port_clock] < 0} {
        continue
      }
      dict set port_registers $cell [$bterm getName]
    }
  }
  set listed {}
  dict for {cell port} $port_registers {
    set arrival [get_property [get_pins $cell/CLK] arrival_max_rise]
    lappend listed [list $cell $port $arrival [expr {$arrival - $mean}]]
  }
  set listed [lsort -real -decreasing -index 3 $listed]
  puts [format "Port registers of %s at %s: %d, registers' mean clock arrival %.1f ps; the five latest and the five earliest" \
    $port_clock $corner [llength $listed] $mean]
  foreach item [concat [lrange $listed 0 4] [lrange $listed end-4 end]] {
    lassign $item cell port arrival offset
    puts [format "  %+6.1f ps  %-70s %s" $offset $cell $port]
  }
  if {[llength $listed]} {
    lassign [lindex $listed 0] cell port arrival offset
    puts "Clock path of $cell (late arrival at each driver's output; sinks on the net it drives)"
    foreach driver [lreverse [clock_drivers $cell CLK]] {
      set inst [$block findInst $driver]
      set out [pin_of $inst 1]
      lassign [$inst getLocation] x y
      puts [format "  %8.1f ps  %-45s %-22s (%.1f, %.1f) fanout %d" [get_property [output_pin $driver] arrival_max_rise] \
        $driver [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {[llength [[$out getNet] getITerms]] - 1}]]
    }
    puts [format "  %8.1f ps  %s/CLK" $arrival $cell]
  }
}

if {$failures} {
  exit 1
}
