# Bad input for the strip check: a copy of the scratch layout with one M4 wire
# carried 60 nm past an upright pin into the bank (ODB_FILE, OUT_FILE)

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set iterm [[$block findInst east_bank] findITerm {rd_out[5]}]
set pin [$iterm getBBox]
set past [expr {round(0.06 * [$block getDbUnitsPerMicron])}]
set wire [odb::dbSWire_create [$iterm getNet] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M4] \
  [$pin xMin] [$pin yMin] [expr {[$pin xMax] + $past}] [$pin yMax] STRIPE
write_db $::env(OUT_FILE)
