source $::env(PROJECT_ROOT)/flow/lib/common.tcl

# The flops become scan flops once the floorplan is repaired, because the timer
# loses track of instances that are rebuilt under it.
scan_replace scan_en
