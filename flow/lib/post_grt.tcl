# SECOND SLEW REPAIR
# The flow repairs slews on the global routes before detailed placement and
# timing repair move and add cells, and three long nets of the page channel
# were left over the limit (up to 329 ps at SS). A second pass on the final
# global routes repairs them.
#
# The incremental route after a pass can take a long net on another path: in
# run P14 the three ingress slot registers on net1142 stood at 288.8 ps on the
# final global route after the pass had left every net within the margin, and
# a fresh global route of the same placement gave that net 185 ps. So the pass
# repeats, up to three rounds, while any pin is over the limit on the final
# routes. A level whose first round leaves none runs exactly as before.

# Pins over the slew limit on nets that repair_design works on: clock nets
# are the clock tree's, and run P15's rounds found four clock buffer inputs
# over the limit on the global routes that no round could change.
proc data_slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set count 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {![sta::is_clock $pin]} {
        incr count
      }
    } elseif {[get_ports -quiet $name] ne ""} {
      incr count
    } else {
      utl::error FLW 974 "Slew report names $name, which is neither a pin nor a port"
    }
  }
  return $count
}

proc slew_repair_round {round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file \
    $::env(REPORTS_DIR)/congestion_post_slew_repair[expr {$round > 1 ? "_$round" : ""}].rpt
  estimate_parasitics -global_routing
  set over [data_slew_violations]
  puts "slew repair round $round: $over data pins over the limit on the final global routes"
  return $over
}

set round 1
while {[slew_repair_round $round] > 0 && $round < 3} {
  incr round
}

# Setup after the slew rounds. The rounds after the first add buffers after
# the flow's own timing repair, so setup is repaired again when they leave it
# negative.
if {$round > 1 && [sta::worst_slack -max] < 0} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_setup.rpt
}
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
