source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# STORE CHANNELS
release_reserved_areas

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement
