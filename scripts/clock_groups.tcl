# Report of each clock gate's registers against the mean register, at the one
# corner loaded (CORNERS). A measurement for run records, not a check.
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run CORNERS=slow \
#     RUN_SCRIPT=scripts/clock_groups.tcl GROUPS_ODB=path/to/4_cts.odb
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/lib/common.tcl
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 980 "clock_groups: load one corner, got $::env(CORNERS)"
}
read_db $::env(GROUPS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(GROUPS_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

set all [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set mean [register_mean_latency $all]
puts [format "corner %s: %d registers, mean clock arrival %.1f ps" $::env(CORNERS) [llength $all] $mean]
set rows {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set registers [gate_registers $gate]
  if {![llength $registers]} {
    continue
  }
  set lat [register_mean_latency $registers]
  set lats [lmap p $registers {get_property $p arrival_max_rise}]
  lappend rows [list [get_full_name $gate] [llength $registers] [expr {$lat - $mean}] \
    [expr {[tcl::mathfunc::min {*}$lats] - $mean}] [expr {[tcl::mathfunc::max {*}$lats] - $mean}]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts [format "gate %-50s %5d regs  mean %+6.1f  min %+6.1f  max %+6.1f ps" {*}$row]
}
