# Macro placement: banks folded around the notch, class maps in the hub,
# stream buffers on the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core outline from the rows of the L
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set notch_x $x1
set notch_y $y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $x0 && [$box xMax] < $x1} {
    set notch_x [expr {min($notch_x, [$box xMax])}]
    set notch_y [expr {min($notch_y, [$box yMin])}]
  }
}
foreach name {x0 y0 x1 y1 notch_x notch_y} {
  set $name [expr {double([set $name]) / $dbu}]
}

# Instances by master
set instances [dict create]
foreach inst [$block getInsts] {
  dict lappend instances [[$inst getMaster] getName] $inst
}
foreach master {fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
  if {![dict exists $instances $master]} {
    error "macros.tcl: no instance of $master"
  }
}
set banks {}
foreach name [lsort -dictionary [lmap inst [dict get $instances fakeram7_2048x39] {$inst getName}]] {
  lappend banks [$block findInst $name]
}
set class_maps {}
foreach name [lsort -dictionary [lmap inst [dict get $instances fakeram7_256x32] {$inst getName}]] {
  lappend class_maps [$block findInst $name]
}
set byte_buffer [lindex [dict get $instances fakeregfile_128x64] 0]
set match_buffer [lindex [dict get $instances fakeregfile_64x64] 0]
if {[llength $banks] != 8 || [llength $class_maps] != 4} {
  error "macros.tcl: expected 8 banks and 4 class maps, found [llength $banks] and [llength $class_maps]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_length [expr {double([$bank_master getHeight]) / $dbu}]
set map_master [[lindex $class_maps 0] getMaster]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_length [expr {double([$map_master getHeight]) / $dbu}]
set buffer_width [expr {double([[$byte_buffer getMaster] getWidth]) / $dbu}]
set byte_length [expr {double([[$byte_buffer getMaster] getHeight]) / $dbu}]

# Spacing
# Facing pin edges share a channel for the crossbar wires and about five hold
# buffers an input. Backs stand 4 um apart, so the 2 um row halo leaves no
# sliver of rows between them.
set bank_channel 16.0
set map_channel 12.0
set west_channel 12.0
set back_gap 4.0

# Upright banks, north of the hub
# Every pin is on the macro's left edge with read data at the bottom, so FN
# (pins east) and N (pins west) face each other and keep read data down.
# place_macro moves a macro by up to half a track to put its pins on the M4
# tracks, so the row starts one track low to keep the tops inside the core.
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set upright_y [expr {$y1 - $bank_length - $track}]
set x [expr {$x0 + $buffer_width + $west_channel}]
foreach {left right} [lrange $banks 0 3] {
  place_macro -macro_name [$left getName] -location [list $x $upright_y] -orientation MY
  set x [expr {$x + $bank_width + $bank_channel}]
  place_macro -macro_name [$right getName] -location [list $x $upright_y] -orientation R0
  set x [expr {$x + $bank_width + $back_gap}]
}
set upright_east [expr {$x - $back_gap}]

# Lying banks, east of the hub
# E puts the pins north and FW south, both with read data at the west end.
set lying_x [expr {$x1 - $bank_length}]
if {$lying_x < $upright_east + $back_gap} {
  error [format "macros.tcl: lying banks from x %.1f overlap the upright ones up to x %.1f" \
    $lying_x $upright_east]
}
set y $y0
foreach {lower upper} [lrange $banks 4 7] {
  place_macro -macro_name [$lower getName] -location [list $lying_x $y] -orientation R270 -exact
  set y [expr {$y + $bank_width + $bank_channel}]
  place_macro -macro_name [$upper getName] -location [list $lying_x $y] -orientation MXR90 -exact
  set y [expr {$y + $bank_width + $back_gap}]
}

# Pins of the lying banks on tracks
# place_macro cannot snap a turned macro. Its M4 pins then stand on the north
# or south edge and are reached only by a via up to M5, so each bank is moved
# north and west until its pins sit on both an M4 and an M5 track.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set m4_origin [lindex $m4_tracks 0]
set m4_step [expr {[lindex $m4_tracks 1] - $m4_origin}]
set m5_origin [lindex $m5_tracks 0]
set m5_step [expr {[lindex $m5_tracks 1] - $m5_origin}]
foreach bank [lrange $banks 4 7] {
  set pin [[$bank findITerm {rd_out[0]}] getBBox]
  set shift_x [expr {(([$pin xMin] + [$pin xMax]) / 2 - $m5_origin) % $m5_step}]
  set shift_y [expr {($m4_origin - ([$pin yMin] + [$pin yMax]) / 2) % $m4_step}]
  lassign [$bank getLocation] location_x location_y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$location_x - $shift_x}] [expr {$location_y + $shift_y}]
}
set lying_north [expr {$y - $back_gap}]
if {$lying_north > $notch_y} {
  error [format "macros.tcl: lying banks reach y %.1f, above the notch at %.1f" $lying_north $notch_y]
}

# Class maps, in the middle of the hub
set hub_x [expr {($x0 + $lying_x) / 2.0}]
set hub_y [expr {($y0 + $upright_y) / 2.0}]
set row_width [expr {4 * $map_width + 2 * $map_channel + $back_gap}]
set x [expr {$hub_x - $row_width / 2.0}]
set y [expr {$hub_y - $map_length / 2.0}]
foreach {left right} $class_maps {
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
  set x [expr {$x + $map_width + $map_channel}]
  place_macro -macro_name [$right getName] -location [list $x $y] -orientation R0
  set x [expr {$x + $map_width + $back_gap}]
}

# Stream buffers, on the west edge either side of the hub's north boundary
# FN turns their pins east, towards the ingress and egress logic.
place_macro -macro_name [$byte_buffer getName] \
  -location [list $x0 [expr {$upright_y - $back_gap - $byte_length}]] -orientation MY
place_macro -macro_name [$match_buffer getName] \
  -location [list $x0 [expr {$upright_y + $back_gap}]] -orientation MY

# Room for hold buffers
# A soft blockage along every pin edge keeps global placement out of it, and
# the hold repair later legalizes its buffers there, next to the macro pins.
set band 6.0
foreach inst [concat $banks $class_maps [list $byte_buffer $match_buffer]] {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  switch [$inst getOrient] {
    R0 { set region [list [expr {$lx - $band}] $ly $lx $uy] }
    MY { set region [list $ux $ly [expr {$ux + $band}] $uy] }
    R270 { set region [list $lx $uy $ux [expr {$uy + $band}]] }
    MXR90 { set region [list $lx [expr {$ly - $band}] $ux $ly] }
  }
  create_blockage -region $region -soft
}

foreach inst [concat $banks $class_maps [list $byte_buffer $match_buffer]] {
  $inst setPlacementStatus FIRM
}
puts [format "Macros: upright banks x %.1f to %.1f from y %.1f, lying banks x %.1f to %.1f up to y %.1f" \
  [expr {$x0 + $buffer_width + $west_channel}] $upright_east $upright_y $lying_x $x1 $lying_north]
