include = "signoff/page_channel.limits.toml"
design = "designs/page_channel.json"
patience = 3

# The result variant is base, the flow's own database, or eco, the ECO stage's
# (flow/lib/variants.mk): signoff run signoff/page_channel.toml -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/page_channel/results/asap7/page_channel/base/1_2_yosys.v"
odb = "build/page_channel/results/asap7/page_channel/$variant/6_final.odb"
gds = "build/page_channel/results/asap7/page_channel/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
model = ["models/thermal_droop_sensor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/page_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/page_channel.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# PORT BUDGETS
# The partitions' own budgets, derived in the specification's timing budgets
# section: 450 ps on each side of a pin between levels, and the top's link
# budgets plus 50 ps for its port buffer on the pins at the die's edge.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_data*"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_valid"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_ready"
modes = ["func"]
input_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_taken*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_taken*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "west_ready"
modes = ["func"]
output_ns = [0.0, 0.505]
load_ff = 5.0

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.505]
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
