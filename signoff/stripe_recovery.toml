include = "signoff/stripe_recovery.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stripe_recovery/results/asap7/stripe_recovery/base/1_2_yosys.v"
odb = "build/stripe_recovery/results/asap7/stripe_recovery/base/6_final.odb"
gds = "build/stripe_recovery/results/asap7/stripe_recovery/base/6_final.gds"

[vars]
views = "build"

# The partitions' views are written from their routed databases by
# make page_channel-top-views and combiner-top-views.
[[macro]]
name = "page_channel"
lef = "$views/page_channel/results/asap7/page_channel/base/page_channel.lef"
gds = "build/page_channel/results/asap7/page_channel/base/6_final.gds"
lib = { slow = "$views/page_channel/results/asap7/page_channel/base/page_channel_slow.lib", typical = "$views/page_channel/results/asap7/page_channel/base/page_channel_typ.lib", fast = "$views/page_channel/results/asap7/page_channel/base/page_channel_fast.lib" }

[[macro]]
name = "combiner"
lef = "$views/combiner/results/asap7/combiner/base/combiner.lef"
gds = "build/combiner/results/asap7/combiner/base/6_final.gds"
lib = { slow = "$views/combiner/results/asap7/combiner/base/combiner_slow.lib", typical = "$views/combiner/results/asap7/combiner/base/combiner_typ.lib", fast = "$views/combiner/results/asap7/combiner/base/combiner_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_ss.lib", typical = "views/thermal_droop_sensor_tt.lib", fast = "views/thermal_droop_sensor_ff.lib" }
model = ["models/thermal_droop_sensor.sv"]

[[mode]]
name = "func"
sdc = ["constraints/stripe_recovery.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stripe_recovery.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"
