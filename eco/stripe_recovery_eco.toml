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

# The released top stays as it is but for the cells of the new cones. The
# seven cells under except are the old cones' gates that drove only
# stop_request and ahb_hrdata[31], which the ECO removes (record 17).
[frozen]
start = "build/stripe_recovery/results/asap7/stripe_recovery/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
except = ["_2551_", "_2552_", "_2553_", "_2554_", "_2710_", "_2711_", "_2712_"]
reason = "the old cones' gates of stop_request and ahb_hrdata[31], left without loads by the new cones and removed"

# CEILINGS
# From the synthesized cones (record 17): their 115 cells and the new flop,
# the 70 cells of the released top's old cones, no start cell moved, and the
# 200 nets that the change itself touches plus up to one neighbour for every
# two that the detailed router rips up to make room.
[[goal]]
figure = "cells_added"
max = 116

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
