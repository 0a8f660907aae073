# Pin placement: streams on the west edge below the bank row, clocks, resets
# and scan on the south edge

# A speed grade in the slice's footprint takes every signal pin from the
# 900 MHz layout instead.
if {[info exists ::env(PIN_PLACEMENT_DEF)]} {
  source [file join [file dirname [info script]] pins_from_def.tcl]
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Hub boundary
# The pins are placed before the macros, so the bank row is found as the
# macro script will leave it: the banks hang from the core's top edge.
set core_top 0
set core_east 0
foreach row [$block getRows] {
  set core_top [expr {max($core_top, [[$row getBBox] yMax])}]
  set core_east [expr {max($core_east, [[$row getBBox] xMax])}]
}
set bank_length [[$db findMaster fakeram7_2048x39] getHeight]
set hub_north [expr {double($core_top - $bank_length) / $dbu}]
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set input_stream [lsearch -all -inline -glob $ports s_axis_*]
set output_stream [lsearch -all -inline -glob $ports m_axis_*]
set scan [lsearch -all -inline -glob $ports scan_*]

# Streams
# The byte buffer stands in the upper half of the strip under the bank row,
# and the match buffer in the lower half, so the input stream takes the upper
# half of the west edge and the output stream the lower half. Both keep 3 um
# clear of the bank row and of the die's corner.
set middle [expr {$hub_north / 2.0}]
set_io_pin_constraint -pin_names $input_stream -region left:[expr {$middle + 1.0}]-[expr {$hub_north - 3.0}]
set_io_pin_constraint -pin_names $output_stream -region left:3.0-[expr {$middle - 1.0}]

# Clocks and resets
# clk_core comes in at the middle of the south edge, where its trunk starts
# between the two parts of the hub. clk_pkt comes in under the west quarter,
# nearer the ingress and egress.
set horizontal M4
set vertical M5
set core_x [expr {$die_east / 2.0}]
set pkt_x [expr {$die_east / 6.0}]
set pitch 2.0
place_pin -pin_name clk_core -layer $vertical -location [list $core_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $vertical -location [list [expr {$core_x + $pitch}] 0] -force_to_die_boundary
place_pin -pin_name clk_pkt -layer $vertical -location [list $pkt_x 0] -force_to_die_boundary
place_pin -pin_name rst_pkt_n -layer $vertical -location [list [expr {$pkt_x + $pitch}] 0] -force_to_die_boundary

# Scan
set_io_pin_constraint -pin_names $scan -region bottom:4-[expr {$die_east - 4.0}]

place_pins -hor_layers $horizontal -ver_layers $vertical -exclude top:* -exclude right:*
