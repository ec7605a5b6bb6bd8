include = ["signoff/stripe_recovery.limits.toml", "signoff/stripe_recovery.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/stripe_recovery/results/asap7/stripe_recovery/base/1_2_yosys.v"
odb = "build/stripe_recovery/results/asap7/stripe_recovery/eco/6_final.odb"
gds = "build/stripe_recovery/results/asap7/stripe_recovery/eco/6_final.gds"
