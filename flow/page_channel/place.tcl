source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# STORE CHANNELS
release_reserved_areas

# PORT REGISTERS AND BUFFERS
# 30 um keeps the moved landing registers out of the west strip, which is
# already three quarters full with the link's port buffers and registers.
# The port buffers keep the same reach. Each buffer at its own pin (a second
# argument of 2 um, run P10) cleared the router's markers in the north-west
# corner, but its wire to the ingress slots then ran up to 113 um from a BUFx2
# and gave 501 ps of slew, the slots' hold repair grew, and setup and port
# skew missed at SS. Repeaters on those wires (runs P11 and P12) either came
# after the timing repair or drove global route into GRT-0232 through the
# extra hold cells. Record 13 gives the figures.
place_port_cells 30

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement
