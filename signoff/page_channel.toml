include = "signoff/page_channel.limits.toml"
design = "designs/page_channel.json"
patience = 3

[files]
synth = "build/page_channel/results/asap7/page_channel/base/1_2_yosys.v"
odb = "build/page_channel/results/asap7/page_channel/base/6_final.odb"
gds = "build/page_channel/results/asap7/page_channel/base/6_final.gds"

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
