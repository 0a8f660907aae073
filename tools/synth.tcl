# Synthesis of sunshine_dfa at the slow corner
# Words: output folder, functional SDC, then the RTL files in order

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Libraries: LVT first, since the first sets the units, then SLVT, macros last
foreach flavor {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cells kept out
# Only DFFHQN has a scan twin (SDFH), so every other flop is barred. Flops and clock cells stay LVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF*
  DFF*_SL ICG*_SL CKINV*_SL
}

# The 1 GHz grade is built on the updated kit, whose banned cells come from the kit script's list.
if {[info exists ::env(SYNTH_BANNED_FILE)]} {
  set banned_file [open $::env(SYNTH_BANNED_FILE)]
  set banned [split [string trim [read $banned_file]]]
  close $banned_file
  if {[llength $banned] == 0} {
    puts "FAIL: no banned cell in $::env(SYNTH_BANNED_FILE)"
    exit 1
  }
  set_dont_use $banned
  puts "Banned cells kept out: [llength $banned]"
}

# Sources, with the memories as black boxes of their Liberty
read_rtl -top sunshine_dfa {*}$rtl_files
set_reset_inputs {rst_core_n rst_pkt_n}

# Registers keep their names and polarity, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates for register groups with an enable; the layout ties their SE pin to scan_en
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $sdc_file
set_thread_count 8
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/sunshine_dfa.v

# Reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt

# Size and threshold mix
# The size figure leaves out buffers and tie cells. The SLVT share is taken over all standard cells.
set counts [dict create logic 0 buffers 0 ties 0 macros 0 L 0 SL 0 R 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^fake} $master]} {
    dict incr counts macros
    dict incr counts logic
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
  dict incr counts $flavor
  if {[regexp {^(BUF|HB)} $master]} {
    dict incr counts buffers
  } elseif {[regexp {^TIE} $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
}
set standard [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $standard}]
set report [open $out_dir/cells.txt w]
puts $report [format "cells without buffers and ties: %d (macros %d)" [dict get $counts logic] [dict get $counts macros]]
puts $report [format "buffers: %d, ties: %d" [dict get $counts buffers] [dict get $counts ties]]
puts $report [format "threshold mix of %d standard cells: LVT %.1f%%, SLVT %.1f%%, RVT %.1f%%" $standard \
  [expr {100.0 * [dict get $counts L] / $standard}] $slvt_share [expr {100.0 * [dict get $counts R] / $standard}]]
close $report

# The SLVT share is capped at 25% of the cells.
if {$slvt_share > 25.0} {
  puts "FAIL: SLVT share [format %.1f $slvt_share]% is over 25%"
  exit 1
}
