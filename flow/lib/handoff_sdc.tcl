source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# The mode's constraints as sign-off reads them on the routed layout, so that
# every port budget is resolved to its reference register.
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(NO_DRIVING_CELLS) ::env(HANDOFF_VIEWS)
set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
source $::env(SDC_FILE)

write_sdc -no_timestamp $::env(VIEW_SDC)
