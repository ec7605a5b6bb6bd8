source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_ROOT)/flow/lib/eco.tcl

set ::env(PARTITION_SDC) $::env(TOP_SDC)
eco_begin $::env(ECO_SOURCE)

# SLEW AND HOLD REPAIR
# New buffers are spaced by a wire model scaled to the extraction.
set_wire_rc -signal -resistance 0.065 -capacitance 0.29
eco_repair_design 20
eco_repair_timing 5 8
eco_finish
