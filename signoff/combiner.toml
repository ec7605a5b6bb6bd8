include = "signoff/combiner.limits.toml"
design = "designs/combiner.json"
patience = 3

[files]
synth = "build/combiner/results/asap7/combiner/base/1_2_yosys.v"
odb = "build/combiner/results/asap7/combiner/base/6_final.odb"
gds = "build/combiner/results/asap7/combiner/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
model = ["models/thermal_droop_sensor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/combiner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/combiner.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# PORT BUDGETS
# The partition's own budgets, derived in the specification's timing budgets
# section: 450 ps on each side of a pin between levels.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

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
