# Timing views are written one corner a session. With several corners loaded,
# every view gets the slow corner's clock-to-output, which hides hold misses at
# the top. The SDC is read without its driving cells, which the tools would
# otherwise count into every arc of the model.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# DESIGN AND PARASITICS
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(NO_DRIVING_CELLS) 1
source $::env(PARTITION_SDC)
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
