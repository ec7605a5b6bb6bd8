source $::env(PROJECT_ROOT)/flow/lib/eco.tcl
source $::env(PROJECT_ROOT)/flow/stripe_recovery/detours.tcl

global_route -start_incremental

# COMBINER SCAN PINS
# These pins stand on the combiner's east edge just above the sensor's
# keep-out. Their nets came up past the keep-out on M7 along that edge and
# went down beside the pins, where the router left shorts with the combiner
# (run T5). A buffer beside each pin ends the long run in the open.
buffer_partition_pins {
  u_combiner/scan_in[0] u_combiner/scan_in[1] u_combiner/scan_in[2] u_combiner/scan_in[3]
  u_combiner/scan_out[0] u_combiner/scan_out[1] u_combiner/scan_out[2] u_combiner/scan_out[3]
} 3.0 BUFx4_ASAP7_75t_R

# SOUTH PORT RUNS
# The register port's read data leaves the top logic region in row 3 and runs
# 130 to 200 um over rows 4 and 5 to its south pins, behind port buffers that
# the placer left beside the logic. Extraction gave three of them 252 to 288 ps
# of slew at SS (run T9, limit 250). hrdata is a read multiplexer of the whole
# register file, so its registers cannot move to the pins. Every long output
# run gets repeaters along its route instead, which land in the channels.
repeat_long_port_runs 60.0 50.0 BUFx4_ASAP7_75t_R

legalize_changed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repeaters.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
