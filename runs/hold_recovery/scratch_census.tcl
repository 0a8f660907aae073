# Scratch census behind runs/hold_recovery.rst: a tree-stage database (ODB_FILE) without its hold buffers,
# the ends under TH ps of hold slack at FF by group, then again after sourcing STEP (flow/clock_gates.tcl) with a
# hold window of WIN ps. Run from the project root in the router's Tcl shell (PNR_RUN of tools/tools.mk). It writes nothing.
set code FF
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
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/sunshine_dfa_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend holds [$inst getName] }
}
puts "hold buffers [llength $holds]"
remove_buffers {*}$holds
estimate_parasitics -placement
proc census {label} {
  set ends [find_timing_paths -path_delay min -slack_max $::env(TH) -group_path_count 200000 -endpoint_path_count 1]
  set need 0.0
  set groups [dict create]
  foreach e $ends {
    set s [expr {[get_property $e slack]}]
    set need [expr {$need + ($::env(TH) - $s)}]
    set n [get_full_name [get_property $e endpoint]]
    regsub -all {\\?\[[0-9]+\\?\]} [lindex [split $n \$] 0] {[*]} g
    dict set groups $g [expr {[dict exists $groups $g] ? [dict get $groups $g] + 1 : 1}]
  }
  puts [format "%s: %d endpoints under +$::env(TH) ps, total shortfall %.0f ps, worst %.1f" $label [llength $ends] $need \
    [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0}]]
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 29]
  foreach {g c} $top { puts [format "   %5d %s" $c $g] }
}
census "bare tree"
if {[info exists ::env(STEP)]} { set ::gate_hold_window $::env(WIN); set ::gate_setup_floor 80.0; source $::env(STEP); census "after" }
