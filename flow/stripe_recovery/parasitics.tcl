source $::env(PROJECT_ROOT)/flow/lib/parasitics.tcl

# The top's nets are long runs across channels and over the partitions, which
# the router takes on M4 and M5 and above, not on the platform's average layer.
set_wire_rc -signal -layers {M4 M5}

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
