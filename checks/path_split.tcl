# Worst clk_core setup paths at the slow corner, each split into cell and wire delay, and the derate that falls
# below the common point of its two clock paths (a report between layouts)
# Environment: ODB_FILE, SDC_FILE (functional), SPEF_FILE (optional; otherwise estimated from placement),
# PLATFORM_DIR (optional; the kit copy whose layer RC the estimate takes), PATHS (how many endpoints, 10 by default)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach library [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                     OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                     SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$library
  }
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Clocks are propagated once the tree is built; before it they stay ideal.
set built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set source extracted
} else {
  set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement with $platform/setRC.tcl"
}
set period [get_property [get_clocks clk_core] period]
puts "Path split: clk_core at $period ps, slow corner, parasitics $source"

# Clock path of a register clock pin, leaf first, as driver pins up to the port
proc clock_path {pin_name} {
  set block [ord::get_db_block]
  set name [string map {\\ {}} $pin_name]
  set inst [$block findInst [regsub {/[^/]+$} $name {}]]
  if {$inst eq "NULL"} {
    puts "FAIL path_split: no instance for $pin_name"
    exit 1
  }
  set iterm [$inst findITerm [lindex [split $name /] end]]
  set drivers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend drivers "[$inst getName]/[[$driver getMTerm] getName]"
    set next ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      break
    }
    set iterm $next
  }
  return $drivers
}

set late_derate 1.05
set early_derate 0.95
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
  -from [get_clocks clk_core] -to [get_clocks clk_core]]
puts [format "%7s %7s %7s %7s %7s %8s %8s %8s  %s" slack data cells wires derate launch capture "clk der" \
  "start, end (ps; launch and capture below the common point)"]
foreach path $paths {
  set points [get_property $path points]
  set first [get_property [lindex $points 0] pin]
  set start_pin [get_full_name $first]
  set launch [get_property [lindex $points 0] arrival]
  set cells 0.0
  set wires 0.0
  set previous $launch
  # A memory's path starts at its output: its clock pin gives the launch, and
  # the access time counts as cell delay.
  if {[get_property $first direction] eq "output"} {
    set inst [$block findInst [string map {\\ {}} [regsub {/[^/]+$} $start_pin {}]]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        set start_pin "[regsub {/[^/]+$} $start_pin {}]/[[$iterm getMTerm] getName]"
        break
      }
    }
    set launch [get_property [get_pins $start_pin] arrival_max_rise]
    set cells [expr {$previous - $launch}]
  }
  foreach point [lrange $points 1 end] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      set cells [expr {$cells + $arrival - $previous}]
    } else {
      set wires [expr {$wires + $arrival - $previous}]
    }
    set previous $arrival
  }
  set data [expr {$previous - $launch}]
  set end_pin [get_property $path endpoint_clock_pin]
  set launch_below $launch
  set capture_below 0.0
  if {![string match */* $start_pin]} {
    set launch_below 0.0
  }
  if {$built && $end_pin ne "" && [string match */* $start_pin]} {
    set end_name [get_full_name $end_pin]
    set capture [get_property $end_pin arrival_min_rise]
    set capture_below $capture
    set launch_path [clock_path $start_pin]
    foreach driver [clock_path $end_name] {
      if {$driver in $launch_path} {
        set common [get_pins $driver]
        set launch_below [expr {$launch - [get_property $common arrival_max_rise]}]
        set capture_below [expr {$capture - [get_property $common arrival_min_rise]}]
        break
      }
    }
  }
  set data_derate [expr {$data * ($late_derate - 1.0) / $late_derate}]
  set clock_derate [expr {$launch_below * ($late_derate - 1.0) / $late_derate \
    + $capture_below * (1.0 - $early_derate) / $early_derate}]
  puts [format "%+7.1f %7.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f  %s, %s" [get_property $path slack] $data $cells \
    $wires $data_derate $launch_below $capture_below $clock_derate [regsub {/[^/]+$} $start_pin {}] \
    [get_full_name [get_property $path endpoint]]]
}
