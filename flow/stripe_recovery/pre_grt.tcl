source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# PARTITION SIDE EDGES
# The GCell column on a partition's west or east edge lies mostly over the
# partition, where M6 is blocked, so only one or two of its M7 tracks leave
# room for a via down beside the edge. FastRoute still led several nets down
# that column, and the router left shorts with the top's M6 obstruction over
# the combiner beside the sensor's keep-out (run T9). FastRoute derates only
# the GCells that a region covers whole, so the region reaches a little more
# than one GCell (0.57 um) to each side of the edge.
set reach 0.6
set block [ord::get_db_block]
foreach name [concat [macro_insts page_channel] [macro_insts combiner]] {
  set box [[$block findInst $name] getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set_global_routing_region_adjustment \
      [list [expr {[um $x] - $reach}] [um [$box yMin]] [expr {[um $x] + $reach}] [um [$box yMax]]] \
      -layer M7 -adjustment 0.8
  }
}
