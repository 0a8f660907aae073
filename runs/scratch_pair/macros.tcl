# Scratch pair: FN bank (pins east) and N bank (pins west) across one channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The channel is measured between the two pin edges, as in the plan's bank row.
set channel 8.5
set west_x 15.0
set bank_y 34.0

set master [[$block findInst west_bank] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]

place_macro -macro_name west_bank -location [list $west_x $bank_y] -orientation MY
place_macro -macro_name east_bank -location [list [expr {$west_x + $bank_width + $channel}] $bank_y] -orientation R0

foreach name {west_bank east_bank} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Scratch pair: %s %s at x %.3f to %.3f, y %.3f to %.3f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
