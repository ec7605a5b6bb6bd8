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

# LONG WIRES
# With each port buffer at its pin, the buffer drives the wire to the ingress
# slots, up to 113 um away. The placement estimate put those nets at 139 to
# 155 ps of slew and sign-off's extraction at up to 501 ps (run P10), so the
# repair at 80% of the limit passed them. Repeaters at most LONG_WIRE_UM apart
# keep each segment short whatever the estimate says.
repair_long_wires
estimate_parasitics -placement
