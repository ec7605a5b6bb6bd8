source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

eco_begin $::env(ECO_SOURCE)

# CLOCK LEAVES
split_wide_leaves 32

# One register of the intrinsic branch was placed 55 um from its leaf buffer,
# which slowed the clock edge at that register past the limit at TT.
move_far_sinks clknet_leaf_14_u_subtract.intrinsic_clk 30 32

# PORTS
# Some west link buffers stand beside their logic, up to 140 um from their
# pins, and scan stitching connected scan_in[1] straight to a flop 110 um away.
buffer_long_port_nets 60 45 BUFx4_ASAP7_75t_R

# SLEW REPAIR
# The first repair reads the extracted parasitics of the routed database.
# New and moved nets have none yet and are judged again after routing.
set before [eco_snapshot]
repair_design -slew_margin 20
eco_mark_repairs $before

# Slews are repaired to 80% of the limit and hold to 4 ps, which covers the
# difference between the flow's extraction and sign-off's.
eco_finish 20 4
