# Scratch pair grid: M1 and M2 rails, M5 and M6 straps, bank supply pins joined to M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, strap sizes as in the block
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Channel pair
# The channel's rows fall between two core strap pairs, so they get a VDD and
# VSS strap of their own at the channel centre, placed from the pin edges.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set channel_west [[[$block findInst west_bank] getBBox] xMax]
set channel_east [[[$block findInst east_bank] getBBox] xMin]
set centre [expr {double($channel_west + $channel_east) / 2 - $core_x}]
set pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch]}]
set offset [expr {round(($centre / $dbu - 0.12 - 0.036) * $dbu / $pitch) * $pitch / double($dbu)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 20.0 -offset $offset -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Upright banks
# Their M4 supply pins run east to west under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid banks -layers {M4 M5}
