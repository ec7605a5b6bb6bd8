source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# FAR CLOCK SINKS
# Registers about 55 um from their tree buffer had 65 to 80 ps of clock slew
# at TT after extraction, against a limit of 60.
split_far_sinks 35 24

# MACRO CLOCKS
advance_macro_clocks {clk rclk wclk} 60

# CONSTRAINTS ON THE BUILT TREE
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# REPAIR
# The platform bars every *xp* cell, the HB delay cells among them, which hold
# repair needs on the boundary inputs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
