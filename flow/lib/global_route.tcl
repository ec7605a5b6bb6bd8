# Set here rather than at the floorplan, where the placer would read them too.
# M2 and M3 carry the cells' pins and their escapes, so they keep more in
# reserve than the layers above.
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.1

# LONG WIRES
# Where LONG_WIRE_UM is set, wires longer than that get repeaters on the
# clocked design before the global route, so that the flow's repairs on the
# global routes see them. Run P11 put them in after those repairs, at the end
# of the stage: 435 buffers on 376 nets, most of them behind the hold cells of
# the clock tree step, left setup at -114 ps and hold at -34 ps.
if {[env_var_exists_and_non_empty LONG_WIRE_UM]} {
  source $::env(PROJECT_ROOT)/flow/lib/common.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  repair_long_wires
  detailed_placement
  check_placement
}
