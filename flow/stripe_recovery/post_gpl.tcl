# After global placement: the spare islands first, then the scan chains, which
# stitch the spare flops in by location with the rest.
source $::env(TOP_FLOW)/spares.tcl
source $::env(TOP_FLOW)/scan_chains.tcl
