source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# STORE CHANNELS
release_reserved_areas

# PORT REGISTERS AND BUFFERS
# 30 um keeps the moved landing registers out of the west strip, which is
# already three quarters full with the link's port buffers and registers.
place_port_cells 30

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement
