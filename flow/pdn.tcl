# Power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bank channels
# A channel between two facing banks keeps only 4.4 to 5.0 um of rows, less
# than the 5.4 um pitch of the M5 pairs, so it could catch no strap at all.
# Each channel gets its own M5 pair at its centre, measured from the banks'
# pin edges. The core pairs are set off so that none comes within 0.6 um of a
# channel pair, which leaves their spacing to the router.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 2.164
set channel_offsets {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    lappend banks $inst
  }
}
foreach left $banks {
  if {[$left getOrient] ne "MY"} {
    continue
  }
  set edge [[$left getBBox] xMax]
  set facing ""
  foreach right $banks {
    if {[$right getOrient] eq "R0" && [[$right getBBox] xMin] > $edge
        && ($facing eq "" || [[$right getBBox] xMin] < [[$facing getBBox] xMin])} {
      set facing $right
    }
  }
  if {$facing eq ""} {
    error "pdn.tcl: bank [$left getName] faces no bank across a channel"
  }
  set centre [expr {($edge + [[$facing getBBox] xMin]) / 2.0 / $dbu}]
  set offset [expr {$centre - $core_x0 - $m5_width - $m5_spacing / 2.0}]
  set distance [expr {fmod($centre - $core_x0 - $m5_offset - $m5_width - $m5_spacing / 2.0, $m5_pitch)}]
  set distance [expr {min(abs($distance), $m5_pitch - abs($distance))}]
  if {$distance < 0.6} {
    error [format "pdn.tcl: a core M5 pair stands %.3f um from the pair of the channel at x %.3f" $distance $centre]
  }
  lappend channel_offsets $offset
}
if {[llength $channel_offsets] != 4} {
  error "pdn.tcl: expected 4 bank channels, found [llength $channel_offsets]"
}

# Core grid
# M9 straps stand under the bump pads, one pair every 50 um, and carry the
# block's supply pins. M8 and M9 hold nothing but power. The upper straps
# start 2 um in from the west edge, because the stream buffers there draw
# about 5.7 mW each from a column 8.4 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 2.0

# West column
# The first VSS strap on M9 runs right over the stream buffers, but the first
# VDD strap ran 23 um east of them, and VDD dropped 3.1% there. A 4 um VDD
# strap over the buffers, with bumps of its own, and M7 at twice the density
# over the western 22 um bring both rails over the buffers.
add_pdn_stripe -grid core -layer M9 -width 4.0 -offset 7.2 -pitch 50.0 -number_of_straps 1 -nets VDD
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 4.2 -number_of_straps 2

foreach offset $channel_offsets {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $offset \
    -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing (V6 and V7 want
# 45 nm between cuts, V8 57 nm), so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Small macros
# The buffers and class maps are only 8.4 um wide, so they get M5 straps of
# their own every 1.08 um instead of the one or two core straps that cross them.
define_pdn_grid -name macros_small -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros_small -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros_small -layers {M4 M5}
add_pdn_connect -grid macros_small -layers {M5 M6}

# Banks
# Their M4 supply pins run east to west under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid banks -layers {M4 M5}
