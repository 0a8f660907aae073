# Worst paths of the walker's stages 4, 5 and 6 at the slow corner
# Environment: ODB_FILE, SDC_FILE (functional), SPEF_FILE (optional; otherwise estimated from placement)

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
# Clocks are propagated once the tree is built; before it they stay ideal.
set built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
}
# PLATFORM_DIR names a kit copy whose layer RC the estimate takes instead.
source [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "estimated from placement"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start and end points by stage
set banks [get_cells -filter "ref_name == fakeram7_2048x39"]
set bank_requests [get_pins -of_objects $banks -filter "direction == input && name !~ wd_in* && name !~ clk"]
set bank_writes [get_pins -of_objects $banks -filter "direction == input && name =~ wd_in*"]
set bank_reads [get_pins -of_objects $banks -filter "direction == output"]
set lanes [get_cells -hierarchical -filter "is_sequential == true && full_name =~ *u_lane.stage4*"]
set west_banks [get_cells -filter "ref_name == fakeram7_2048x39 && full_name =~ *g_bank?0?.*"]
set west_results [get_cells -hierarchical -filter "is_sequential == true && full_name =~ *g_bank?0?.u_bank_port.result_*"]
set results [get_cells -hierarchical -filter "is_sequential == true && full_name =~ *u_bank_port.result_*"]
if {[llength $banks] != 8 || [llength $results] == 0 || [llength $lanes] == 0 || [llength $west_banks] != 1} {
  puts "FAIL stage paths: found [llength $banks] banks, [llength $lanes] lane registers and [llength $results] result registers"
  exit 1
}

proc location {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL $label: no path"
    return
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set distance ""
  set a [location $start]
  set b [location $end]
  if {[llength $a] && [llength $b]} {
    set distance [format ", %.0f um apart (x plus y)" [expr {(abs([lindex $a 0] - [lindex $b 0]) \
      + abs([lindex $a 1] - [lindex $b 1])) / $::dbu}]]
  }
  set launch [get_property [lindex [get_property $path points] 0] arrival]
  puts [format "%-30s slack %7.1f ps, data path %6.1f ps after the launch clock%s" $label \
    [get_property $path slack] [expr {[get_property $path arrival] - $launch}] $distance]
  puts "  from [get_full_name $start]"
  puts "  to   [get_full_name $end]"
}

puts "Stage paths, slow corner, parasitics $source"
worst "stage 4 (lane to bank)" -from $lanes -to $bank_requests
worst "stage 4 (lane to bank 0)" -from $lanes -to [get_pins -of_objects $west_banks -filter "direction == input"]
worst "any path to bank control" -to $bank_requests
worst "table write (to bank data)" -to $bank_writes
worst "stage 5 (bank read)" -through $bank_reads
worst "stage 6 (return)" -from $results
worst "stage 6 (from bank 0)" -from $west_results
