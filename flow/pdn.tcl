# Power grid: M1 and M2 rails, M5 and M6 straps, M7 to M9 mesh

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps stand under the bump pads, one pair every 50 um, and carry the
# block's supply pins. M8 and M9 hold nothing but power. The upper straps
# start 2 um in from the west edge, because the stream buffers there draw
# about 5.7 mW each from a column 8.4 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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

# Upright banks
# Their M4 supply pins run east to west under the M5 straps.
define_pdn_grid -name macros_upright -voltage_domains CORE -macro \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros_upright -layers {M4 M5}

# Lying banks
# Turned by 90 degrees, their M4 supply pins run north to south, parallel to
# M5, so they are joined to the M6 straps that cross them instead.
define_pdn_grid -name macros_lying -voltage_domains CORE -macro \
  -orient {R90 R270 MXR90 MYR90} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros_lying -layers {M4 M6}
