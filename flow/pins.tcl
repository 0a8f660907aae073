# Pin placement: streams on the west edge by their buffers, clocks, resets
# and scan on the south edge under the hub

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Hub boundaries
# The pins are placed before the macros, so the hub is found as the macro
# script will leave it: upright banks down from the core's top edge, lying
# banks in from its east edge.
set core_top 0
set core_east 0
foreach row [$block getRows] {
  set core_top [expr {max($core_top, [[$row getBBox] yMax])}]
  set core_east [expr {max($core_east, [[$row getBBox] xMax])}]
}
set bank_length [[$db findMaster fakeram7_2048x39] getHeight]
set hub_north [expr {double($core_top - $bank_length) / $dbu}]
set hub_east [expr {double($core_east - $bank_length) / $dbu}]
set byte_length [expr {double([[$db findMaster fakeregfile_128x64] getHeight]) / $dbu}]
set match_length [expr {double([[$db findMaster fakeregfile_64x64] getHeight]) / $dbu}]

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set input_stream [lsearch -all -inline -glob $ports s_axis_*]
set output_stream [lsearch -all -inline -glob $ports m_axis_*]
set scan [lsearch -all -inline -glob $ports scan_*]

# Streams
# The byte buffer sits just south of the hub's north boundary and the match
# buffer just north of it. Each stream takes twice its buffer's length of the
# west edge on its own side of that line.
set input_low [expr {$hub_north - 2 * $byte_length}]
set output_high [expr {$hub_north + 2 * $match_length}]
set_io_pin_constraint -pin_names $input_stream -region left:$input_low-$hub_north
set_io_pin_constraint -pin_names $output_stream -region left:$hub_north-$output_high

# Clocks and resets
# clk_core comes in under the middle of the hub, where its trunk starts.
# clk_pkt comes in under the west quarter, nearer the ingress and egress.
set horizontal M4
set vertical M5
set core_x [expr {$hub_east / 2.0}]
set pkt_x [expr {$hub_east / 4.0}]
set pitch 2.0
place_pin -pin_name clk_core -layer $vertical -location [list $core_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $vertical -location [list [expr {$core_x + $pitch}] 0] -force_to_die_boundary
place_pin -pin_name clk_pkt -layer $vertical -location [list $pkt_x 0] -force_to_die_boundary
place_pin -pin_name rst_pkt_n -layer $vertical -location [list [expr {$pkt_x + $pitch}] 0] -force_to_die_boundary

# Scan
set scan_east [expr {$hub_east - 4.0}]
set_io_pin_constraint -pin_names $scan -region bottom:4-$scan_east

place_pins -hor_layers $horizontal -ver_layers $vertical -exclude top:* -exclude right:*
