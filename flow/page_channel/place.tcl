source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# STORE CHANNELS
release_reserved_areas

# PORT REGISTERS AND BUFFERS
# 30 um keeps the moved landing registers out of the west strip, which is
# already three quarters full with the link's port buffers and registers.
# Each port buffer goes to its own pin. At a reach of 30 um the placer's pull
# towards the ingress slots left 462 west_data buffers in the north-west
# corner beside 73 pins (run P9, 80% of its cell area), and the router's
# markers and shorts of run P9 were all on nets from a pin to such a buffer.
place_port_cells 30 2

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement
