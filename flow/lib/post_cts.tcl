source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# FAR CLOCK SINKS
# Registers about 55 um from their tree buffer had 65 to 80 ps of clock slew
# at TT after extraction, against a limit of 60.
split_far_sinks $::env(CLOCK_SINK_REACH) 24

# FAR CLOCK BUFFERS
# Where CLOCK_BUFFER_REACH is set, tree buffers farther than that from their
# driver, the copies just made among them, move to copies of the driver.
if {[env_var_exists_and_non_empty CLOCK_BUFFER_REACH]} {
  split_far_buffer_loads $::env(CLOCK_BUFFER_REACH) 24
}

# EARLY CLOCK GATES
if {[env_var_exists_and_non_empty GATE_BALANCE_TOLERANCE]} {
  balance_gated_branches $::env(GATE_BALANCE_TOLERANCE) BUFx4f_ASAP7_75t_L 3
}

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
unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
