include = ["signoff/stripe_recovery.limits.toml", "signoff/stripe_recovery.common.toml"]
design = "eco/design.json"
patience = 4

# ECO 1 on the routed top: the patched RTL is synthesized again, and only the
# cones whose function changed are taken into the released database (runs
# record 17). make eco-sources writes the patched copy that eco/design.json
# names.
[files]
synth = "build/stripe_recovery/results/asap7/stripe_recovery/eco/1_2_yosys.v"
odb = "build/stripe_recovery/results/asap7/stripe_recovery/eco/6_final.odb"
gds = "build/stripe_recovery/results/asap7/stripe_recovery/eco/6_final.gds"

# The released top stays as it is but for the cells of the new cones. Cells
# that the ECO takes out are the old cones' gates, which drove only
# stop_request and ahb_hrdata[31].
[frozen]
start = "build/stripe_recovery/results/asap7/stripe_recovery/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]

# CEILINGS
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
