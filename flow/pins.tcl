# Pin placement: streams on the west edge by their buffers, clocks, resets
# and scan on the south edge under the hub

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]

# Macros placed so far
set hub_east [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  switch -glob $master {
    fakeregfile_128x64 { set byte_box $box }
    fakeregfile_64x64 { set match_box $box }
    fakeram7_2048x39 {
      if {[$inst getOrient] in {R270 MXR90}} {
        set hub_east [expr {min($hub_east, double([$box xMin]) / $dbu)}]
      }
    }
  }
}
if {![info exists byte_box] || ![info exists match_box]} {
  error "pins.tcl: place the stream buffers first"
}

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set input_stream [lsearch -all -inline -glob $ports s_axis_*]
set output_stream [lsearch -all -inline -glob $ports m_axis_*]
set scan [lsearch -all -inline -glob $ports scan_*]

# Streams
# The segment input spans the byte buffer and the match output the match
# buffer, each reaching 24 um beyond it, and they meet between the two.
set reach 24.0
set boundary [expr {([$byte_box yMax] + [$match_box yMin]) / 2.0 / $dbu}]
set input_low [expr {max(0.0, double([$byte_box yMin]) / $dbu - $reach)}]
set output_high [expr {min($die_height, double([$match_box yMax]) / $dbu + $reach)}]
set_io_pin_constraint -pin_names $input_stream -region left:$input_low-$boundary
set_io_pin_constraint -pin_names $output_stream -region left:$boundary-$output_high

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

place_pins -hor_layers $horizontal -ver_layers $vertical \
  -exclude top:* -exclude right:*
