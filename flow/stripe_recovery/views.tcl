source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing model is written from the committed constraints without the
# ports' driving cells, which write_timing_model would count into every arc.
# One corner is loaded per session, or every view gets the slow corner's
# clock-to-output.
set ::env(HANDOFF_VIEWS) 1
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/stripe_recovery_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/stripe_recovery.lef
