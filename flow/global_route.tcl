# After global routing: slew and load repair once more, then hold again

# Hold repair at this stage can leave its smallest buffer driving a long net,
# such as a write-data bit shared by three banks and a class map, which then
# broke the slew limit after extraction. Slew and load are repaired again
# behind it, and hold once more for any buffer that this sped up.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
