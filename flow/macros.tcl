# Macro placement: eight upright banks in one row across the north of the
# west part, class maps at the seam of the hub, stream buffers on the west edge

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
set byte_length [expr {double([[$byte_buffer getMaster] getHeight]) / $dbu}]
set match_length [expr {double([[$match_buffer getMaster] getHeight]) / $dbu}]

# Bank row
# The banks fill the west part from the core's west edge to the notch, in
# four face-to-face pairs: FN (pins east) and N (pins west) around a shared
# channel, with read data at the bottom. The pairs stand back to back, so no
# rows are left between their backs, and the rest of the width is split
# evenly among the four channels.
set channel [expr {($notch_x - $x0 - 8 * $bank_width) / 4.0}]
if {$channel < 8.0} {
  error [format "macros.tcl: %.2f um channels between the banks, less than 8 um" $channel]
}

# place_macro moves a macro by up to half a track to put its pins on the M4
# tracks, so the row starts one track low to keep the tops inside the core.
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set bank_y [expr {$y1 - $bank_length - $track}]
set x $x0
foreach {left right} $banks {
  place_macro -macro_name [$left getName] -location [list $x $bank_y] -orientation MY
  set x [expr {$x + $bank_width + $channel}]
  place_macro -macro_name [$right getName] -location [list $x $bank_y] -orientation R0
  set x [expr {$x + $bank_width}]
}
if {$x > $notch_x + 0.001} {
  error [format "macros.tcl: the bank row ends at x %.3f, east of the notch at %.3f" $x $notch_x]
}

# Class maps, by the lanes at the seam of the hub's two regions
# Two face-to-face pairs side by side, halfway up the hub's south strip.
set map_channel 12.0
set back_gap 4.0
set row_width [expr {4 * $map_width + 2 * $map_channel + $back_gap}]
set x [expr {$notch_x - $row_width / 2.0}]
set map_y [expr {($y0 + $bank_y) / 2.0 - $map_length / 2.0}]
foreach {left right} $class_maps {
  place_macro -macro_name [$left getName] -location [list $x $map_y] -orientation MY
  set x [expr {$x + $map_width + $map_channel}]
  place_macro -macro_name [$right getName] -location [list $x $map_y] -orientation R0
  set x [expr {$x + $map_width + $back_gap}]
}

# Stream buffers on the west edge below the bank row, pins east towards the
# ingress and egress. The byte buffer stands in the upper half of the strip,
# beside the input stream's pins, and the match buffer in the lower half.
set strip_middle [expr {($y0 + $bank_y) / 2.0}]
place_macro -macro_name [$byte_buffer getName] \
  -location [list $x0 [expr {($strip_middle + $bank_y) / 2.0 - $byte_length / 2.0}]] -orientation MY
place_macro -macro_name [$match_buffer getName] \
  -location [list $x0 [expr {($y0 + $strip_middle) / 2.0 - $match_length / 2.0}]] -orientation MY

# Channels and pin edges kept for access and hold buffers
# Global placement is kept out of the bank channels, which hold only the pin
# access, the grid and the hold buffers at the pins. Hold repair later
# legalizes its buffers there. The smaller macros keep a 6 um band.
set band 6.0
foreach {left right} $banks {
  set lx [expr {double([[$left getBBox] xMax]) / $dbu}]
  set ux [expr {double([[$right getBBox] xMin]) / $dbu}]
  set ly [expr {double([[$left getBBox] yMin]) / $dbu}]
  set uy [expr {double([[$left getBBox] yMax]) / $dbu}]
  create_blockage -region [list $lx $ly $ux $uy] -soft
}
foreach inst [concat $class_maps [list $byte_buffer $match_buffer]] {
  set box [$inst getBBox]
  set lx [expr {double([$box xMin]) / $dbu}]
  set ly [expr {double([$box yMin]) / $dbu}]
  set ux [expr {double([$box xMax]) / $dbu}]
  set uy [expr {double([$box yMax]) / $dbu}]
  switch [$inst getOrient] {
    R0 { set region [list [expr {$lx - $band}] $ly $lx $uy] }
    MY { set region [list $ux $ly [expr {$ux + $band}] $uy] }
  }
  create_blockage -region $region -soft
}

foreach inst [concat $banks $class_maps [list $byte_buffer $match_buffer]] {
  $inst setPlacementStatus FIRM
}
puts [format "Macros: banks x %.1f to %.1f, y %.3f to %.3f, channels %.2f um; class maps from x %.1f y %.1f" \
  $x0 $notch_x $bank_y [expr {$bank_y + $bank_length}] $channel [expr {$notch_x - $row_width / 2.0}] $map_y]
