source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

eco_begin $::env(ECO_SOURCE)

# CLOCK LEAVES
split_wide_leaves 32

# Input registers of groups 2 and 3 at the east end stand about 56 um from
# the leaf buffers that clock them, which slowed their clock edge past the
# limit at TT. Database names keep the escaped brackets.
foreach leaf {
  {clknet_3_5__leaf_g_input\[2\].hard_clk}
  {clknet_3_1__leaf_g_input\[2\].hard_clk}
  {clknet_3_1__leaf_g_input\[3\].hard_clk}
} {
  serve_far_sinks $leaf 45
}

# FIRST ROUND
# The first repair reads the extracted parasitics of the routed database.
# New and moved nets have none yet and are judged again after routing.
eco_repair_design 20
eco_route
eco_extract
eco_report routed

# SECOND ROUND
# Rerouted clock nets moved some register clocks by 10 to 20 ps, so slew,
# setup and hold are repaired again on the routed wires. Hold is repaired to
# 4 ps, which covers the difference between the session's extraction and
# sign-off's.
eco_next_round
eco_repair_design 20
eco_repair_timing 0 4
eco_finish
