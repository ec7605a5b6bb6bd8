source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

eco_begin $::env(ECO_SOURCE)

# CLOCK LEAVES
split_wide_leaves 32

# PORTS
# Port nets that run far from the pin to their one cell get a buffer chain
# from the pin, so the top's driver and each buffer see a short wire.
buffer_long_port_nets 60 45 BUFx4_ASAP7_75t_R

# ROUTER MARKERS
touch_marker_nets [string map {/results/ /reports/} [file dirname $::env(ECO_SOURCE)]]/5_route_drc.rpt

# SLEW AND TIMING REPAIR
# Extraction gives long routed nets about twice the resistance and 1.7 times
# the capacitance of the platform's estimate. New buffers are spaced by a wire
# model scaled to the extraction, or their nets come back over the limit.
set_wire_rc -signal -resistance 0.065 -capacitance 0.29

# FIRST ROUND
# Slews are repaired to 80% of the limit. The session's extraction read hold
# about 5 ps better than sign-off's, which the hold margin covers.
eco_repair_design 20
eco_repair_timing 5 8
eco_route
eco_extract
eco_report routed

# SECOND ROUND
# The first round's timing repair sees its own new nets on wire load only,
# and its slew buffers on long nets came back 30 ps slow after routing. The
# second round repairs on their extracted wires and routes only its changes.
eco_next_round
eco_repair_design 20
eco_repair_timing 5 8
eco_finish
