# Die and core: the L-shaped outline fixed at RTL freeze

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Cell and macro area
# Each DFFHQN flop is counted at the area of its SDFH twin, because the scan
# swap after the floorplan widens it and the outline must not move then.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die is 1.2 wide for 1 high with its northeast notch 40% of the width by
# 45% of the height. Its size was set at RTL freeze from 53% utilization of
# the L's rows (cells and macros counted), and stays fixed since, so that later
# fixes to the RTL keep the outline that the chip plans with.
set margin [expr {4 * $row_height}]
set die_width 335.340
set die_height 279.450
set notch_x 201.204
set notch_y 153.630
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) \
  - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set x0 $margin
set y0 $margin
set x1 [expr {$die_width - $margin}]
set y1 [expr {$die_height - $margin}]
set nx [expr {$notch_x - $margin}]
set ny [expr {$notch_y - $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $ny $nx $ny $nx $y1 $x0 $y1] \
  -site [$site getName]

# Notch
# Global placement spreads cells over the die's bounding box, so the notch
# also gets a placement blockage.
create_blockage -region [list $notch_x $notch_y $die_width $die_height]

# Tracks
if {[info exists ::env(MAKE_TRACKS)] && $::env(MAKE_TRACKS) ne ""} {
  source $::env(MAKE_TRACKS)
} else {
  make_tracks
}

puts [format "Floorplan: die %.3f x %.3f um, notch from x %.3f y %.3f" \
  $die_width $die_height $notch_x $notch_y]
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, L core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
