# SECOND SLEW REPAIR
# The flow repairs slews on the global routes before detailed placement and
# timing repair move and add cells, and three long nets of the page channel
# were left over the limit (up to 329 ps at SS). A second pass on the final
# global routes repairs them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
