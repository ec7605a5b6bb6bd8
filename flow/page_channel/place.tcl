source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# STORE CHANNELS
release_reserved_areas

# LANDING REGISTERS
# The landing registers go back to the west strip beside their pins. Placed
# along the row, their gated clock reached some of them 75 ps after the mean
# register, more than a register on a port path may differ from it.
set core [[ord::get_db_block] getCoreArea]
pull_west {u_ingress.land_data*} [expr {[um [$core xMin]] + 9.5}]

# SCAN CHAINS
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement
