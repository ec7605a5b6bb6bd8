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

# SLEW REPAIR
# The first repair reads the extracted parasitics of the routed database.
# New and moved nets have none yet and are judged again after routing.
set before [eco_snapshot]
repair_design -slew_margin 20
eco_mark_repairs $before

# Slews are repaired to 80% of the limit and hold to 4 ps, which covers the
# difference between the flow's extraction and sign-off's.
eco_finish 20 4
