# Worst setup and hold slack of a routed layout at one corner and in one mode, from its parasitics (a report)
# Environment: ODB_FILE, SPEF_FILE, SDC_FILE (a mode's SDC), CORNER (slow or fast)
# The sign-off command's slack check is the judge; this gives the same kind of figure between layouts.

set codes {slow SS fast FF}
if {![info exists ::env(CORNER)] || ![dict exists $codes $::env(CORNER)]} {
  puts "FAIL layout_slack: CORNER must be slow or fast"
  exit 1
}
set code [dict get $codes $::env(CORNER)]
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
foreach name {ODB_FILE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL layout_slack: $name is not set or does not exist"
    exit 1
  }
}
set ::clock_tree_built 1
if {[catch {read_db $::env(ODB_FILE)} message] || [catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "FAIL layout_slack: $message"
  exit 1
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[catch {read_spef $::env(SPEF_FILE)} message]} {
  puts "FAIL layout_slack: $message"
  exit 1
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "layout_slack: %s %s setup %+.1f ps hold %+.1f ps" $code [file rootname [file tail $::env(SDC_FILE)]] \
  $setup $hold]
