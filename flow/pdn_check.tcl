# Grid check at the floorplan stage
# Every rail, strap and tap must reach the M9 pins on both nets. A bank
# channel whose rows catch no M5 pair leaves its rails and taps floating,
# which this stops here rather than at the drop analysis.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  puts "Grid check: $net connected"
}
