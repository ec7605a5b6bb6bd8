source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl
source $::env(PROJECT_ROOT)/flow/lib/macros.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/stripe_recovery/detours.tcl

# CHANGES
repeat_long_nets route_graph 150.0 80.0 BUFx6f_ASAP7_75t_L
buffer_at_partition_pins [marker_nets $::env(ECO_MARKERS)] 3.0 BUFx4_ASAP7_75t_R

# ROUTING
legalize_changed
unroute_changed
global_route -end_incremental
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
