[vars]
views = "build"

# The partitions' views are written from their routed databases by
# make page_channel-top-views and combiner-top-views. The top is laid out with
# the routing abstracts, which leave out the M6 obstruction that the top's
# floorplan puts over each partition itself (doc/floorplan.rst, Global route).
[[macro]]
name = "page_channel"
lef = "$views/page_channel/results/asap7/page_channel/base/page_channel_routing.lef"
gds = "$views/page_channel/results/asap7/page_channel/base/6_final.gds"
lib = { slow = "$views/page_channel/results/asap7/page_channel/base/page_channel_slow.lib", typical = "$views/page_channel/results/asap7/page_channel/base/page_channel_typ.lib", fast = "$views/page_channel/results/asap7/page_channel/base/page_channel_fast.lib" }

[[macro]]
name = "combiner"
lef = "$views/combiner/results/asap7/combiner/base/combiner_routing.lef"
gds = "$views/combiner/results/asap7/combiner/base/6_final.gds"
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

# CROSSINGS
# The schemes of the specification's clock-domain crossings section.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.start_request", "u_ahb_registers.stop_request", "u_ahb_registers.sensor_enable", "u_stripe_sequencer.core_ready", "u_stripe_sequencer.core_busy", "u_stripe_sequencer.core_done", "u_stripe_sequencer.core_lockstep_error", "u_sensor_readout.reading_toggle"]
reason = "levels of the start handshake, the stop request, the sensor enable and toggle and the core status, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_reset_synchronizer.u_first_stage", "u_core_reset.u_reset_synchronizer.u_second_stage"]
modes = ["func"]
reason = "asynchronous core reset, cleared at once and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.transfer_member_count", "u_ahb_registers.transfer_failing_mask", "u_ahb_registers.transfer_round_limit", "u_ahb_registers.transfer_offset", "u_ahb_registers.transfer_scrambler_base", "u_ahb_registers.transfer_scrambler_stride"]
reason = "job configuration held in transfer registers from an accepted START, sampled by the core only after the synchronized start request rises"

[[crossing]]
scheme = "qualified"
from = ["u_stripe_sequencer.round_count", "u_stripe_sequencer.stopped"]
reason = "held by the core while done is high, sampled by the register block after the synchronized done rises"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_readout.reading_temperature", "u_sensor_readout.reading_droop"]
reason = "sensor readings held for 16 core cycles after a toggle, sampled by the register block after the synchronized toggle changes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, which reaches only scan inputs that the scan enable deselects outside shift mode"

# AHB-Lite NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is read.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the register port serves NONSEQ and SEQ transfers alike and tells an active transfer by HTRANS[1] alone"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched by location after global placement"

# Bump sources as flow/stripe_recovery/vdda.tcl writes them: a point every 2 um
# along each M9 strap that a 20 um pad of bumps.csv covers.
# The partitions' timing views carry no power. Each copy is given the power
# that its own sign-off run measured on the workload, with the store macros at
# the specification's 1.6 mW (128 x 64) and 1.2 mW (256 x 64) in place of
# their Liberty's internal power: page channel 72.41 - 61.22 + 8 x 1.6 mW
# (run P6), combiner 19.77 - 4.32 + 1.2 mW (run C5).
[power]
macro_mw.page_channel = 24.0
macro_mw.combiner = 16.65
sources.VDD = [["M9", 35.080, 5.510], ["M9", 35.080, 7.510], ["M9", 35.080, 9.510], ["M9", 35.080, 11.510], ["M9", 35.080, 13.510], ["M9", 35.080, 15.510], ["M9", 35.080, 17.510], ["M9", 35.080, 19.510], ["M9", 35.080, 21.510], ["M9", 35.080, 23.510], ["M9", 29.080, 5.510], ["M9", 29.080, 7.510], ["M9", 29.080, 9.510], ["M9", 29.080, 11.510], ["M9", 29.080, 13.510], ["M9", 29.080, 15.510], ["M9", 29.080, 17.510], ["M9", 29.080, 19.510], ["M9", 29.080, 21.510], ["M9", 29.080, 23.510], ["M9", 23.080, 5.510], ["M9", 23.080, 7.510], ["M9", 23.080, 9.510], ["M9", 23.080, 11.510], ["M9", 23.080, 13.510], ["M9", 23.080, 15.510], ["M9", 23.080, 17.510], ["M9", 23.080, 19.510], ["M9", 23.080, 21.510], ["M9", 23.080, 23.510], ["M9", 89.080, 5.510], ["M9", 89.080, 7.510], ["M9", 89.080, 9.510], ["M9", 89.080, 11.510], ["M9", 89.080, 13.510], ["M9", 89.080, 15.510], ["M9", 89.080, 17.510], ["M9", 89.080, 19.510], ["M9", 89.080, 21.510], ["M9", 89.080, 23.510], ["M9", 83.080, 5.510], ["M9", 83.080, 7.510], ["M9", 83.080, 9.510], ["M9", 83.080, 11.510], ["M9", 83.080, 13.510], ["M9", 83.080, 15.510], ["M9", 83.080, 17.510], ["M9", 83.080, 19.510], ["M9", 83.080, 21.510], ["M9", 83.080, 23.510], ["M9", 77.080, 5.510], ["M9", 77.080, 7.510], ["M9", 77.080, 9.510], ["M9", 77.080, 11.510], ["M9", 77.080, 13.510], ["M9", 77.080, 15.510], ["M9", 77.080, 17.510], ["M9", 77.080, 19.510], ["M9", 77.080, 21.510], ["M9", 77.080, 23.510], ["M9", 71.080, 5.510], ["M9", 71.080, 7.510], ["M9", 71.080, 9.510], ["M9", 71.080, 11.510], ["M9", 71.080, 13.510], ["M9", 71.080, 15.510], ["M9", 71.080, 17.510], ["M9", 71.080, 19.510], ["M9", 71.080, 21.510], ["M9", 71.080, 23.510], ["M9", 137.080, 5.510], ["M9", 137.080, 7.510], ["M9", 137.080, 9.510], ["M9", 137.080, 11.510], ["M9", 137.080, 13.510], ["M9", 137.080, 15.510], ["M9", 137.080, 17.510], ["M9", 137.080, 19.510], ["M9", 137.080, 21.510], ["M9", 137.080, 23.510], ["M9", 131.080, 5.510], ["M9", 131.080, 7.510], ["M9", 131.080, 9.510], ["M9", 131.080, 11.510], ["M9", 131.080, 13.510], ["M9", 131.080, 15.510], ["M9", 131.080, 17.510], ["M9", 131.080, 19.510], ["M9", 131.080, 21.510], ["M9", 131.080, 23.510], ["M9", 125.080, 5.510], ["M9", 125.080, 7.510], ["M9", 125.080, 9.510], ["M9", 125.080, 11.510], ["M9", 125.080, 13.510], ["M9", 125.080, 15.510], ["M9", 125.080, 17.510], ["M9", 125.080, 19.510], ["M9", 125.080, 21.510], ["M9", 125.080, 23.510], ["M9", 185.080, 5.510], ["M9", 185.080, 7.510], ["M9", 185.080, 9.510], ["M9", 185.080, 11.510], ["M9", 185.080, 13.510], ["M9", 185.080, 15.510], ["M9", 185.080, 17.510], ["M9", 185.080, 19.510], ["M9", 185.080, 21.510], ["M9", 185.080, 23.510], ["M9", 179.080, 5.510], ["M9", 179.080, 7.510], ["M9", 179.080, 9.510], ["M9", 179.080, 11.510], ["M9", 179.080, 13.510], ["M9", 179.080, 15.510], ["M9", 179.080, 17.510], ["M9", 179.080, 19.510], ["M9", 179.080, 21.510], ["M9", 179.080, 23.510], ["M9", 173.080, 5.510], ["M9", 173.080, 7.510], ["M9", 173.080, 9.510], ["M9", 173.080, 11.510], ["M9", 173.080, 13.510], ["M9", 173.080, 15.510], ["M9", 173.080, 17.510], ["M9", 173.080, 19.510], ["M9", 173.080, 21.510], ["M9", 173.080, 23.510], ["M9", 35.080, 55.510], ["M9", 35.080, 57.510], ["M9", 35.080, 59.510], ["M9", 35.080, 61.510], ["M9", 35.080, 63.510], ["M9", 35.080, 65.510], ["M9", 35.080, 67.510], ["M9", 35.080, 69.510], ["M9", 35.080, 71.510], ["M9", 35.080, 73.510], ["M9", 29.080, 55.510], ["M9", 29.080, 57.510], ["M9", 29.080, 59.510], ["M9", 29.080, 61.510], ["M9", 29.080, 63.510], ["M9", 29.080, 65.510], ["M9", 29.080, 67.510], ["M9", 29.080, 69.510], ["M9", 29.080, 71.510], ["M9", 29.080, 73.510], ["M9", 23.080, 55.510], ["M9", 23.080, 57.510], ["M9", 23.080, 59.510], ["M9", 23.080, 61.510], ["M9", 23.080, 63.510], ["M9", 23.080, 65.510], ["M9", 23.080, 67.510], ["M9", 23.080, 69.510], ["M9", 23.080, 71.510], ["M9", 23.080, 73.510], ["M9", 89.080, 55.510], ["M9", 89.080, 57.510], ["M9", 89.080, 59.510], ["M9", 89.080, 61.510], ["M9", 89.080, 63.510], ["M9", 89.080, 65.510], ["M9", 89.080, 67.510], ["M9", 89.080, 69.510], ["M9", 89.080, 71.510], ["M9", 89.080, 73.510], ["M9", 83.080, 55.510], ["M9", 83.080, 57.510], ["M9", 83.080, 59.510], ["M9", 83.080, 61.510], ["M9", 83.080, 63.510], ["M9", 83.080, 65.510], ["M9", 83.080, 67.510], ["M9", 83.080, 69.510], ["M9", 83.080, 71.510], ["M9", 83.080, 73.510], ["M9", 77.080, 55.510], ["M9", 77.080, 57.510], ["M9", 77.080, 59.510], ["M9", 77.080, 61.510], ["M9", 77.080, 63.510], ["M9", 77.080, 65.510], ["M9", 77.080, 67.510], ["M9", 77.080, 69.510], ["M9", 77.080, 71.510], ["M9", 77.080, 73.510], ["M9", 71.080, 55.510], ["M9", 71.080, 57.510], ["M9", 71.080, 59.510], ["M9", 71.080, 61.510], ["M9", 71.080, 63.510], ["M9", 71.080, 65.510], ["M9", 71.080, 67.510], ["M9", 71.080, 69.510], ["M9", 71.080, 71.510], ["M9", 71.080, 73.510], ["M9", 137.080, 55.510], ["M9", 137.080, 57.510], ["M9", 137.080, 59.510], ["M9", 137.080, 61.510], ["M9", 137.080, 63.510], ["M9", 137.080, 65.510], ["M9", 137.080, 67.510], ["M9", 137.080, 69.510], ["M9", 137.080, 71.510], ["M9", 137.080, 73.510], ["M9", 131.080, 55.510], ["M9", 131.080, 57.510], ["M9", 131.080, 59.510], ["M9", 131.080, 61.510], ["M9", 131.080, 63.510], ["M9", 131.080, 65.510], ["M9", 131.080, 67.510], ["M9", 131.080, 69.510], ["M9", 131.080, 71.510], ["M9", 131.080, 73.510], ["M9", 125.080, 55.510], ["M9", 125.080, 57.510], ["M9", 125.080, 59.510], ["M9", 125.080, 61.510], ["M9", 125.080, 63.510], ["M9", 125.080, 65.510], ["M9", 125.080, 67.510], ["M9", 125.080, 69.510], ["M9", 125.080, 71.510], ["M9", 125.080, 73.510], ["M9", 185.080, 55.510], ["M9", 185.080, 57.510], ["M9", 185.080, 59.510], ["M9", 185.080, 61.510], ["M9", 185.080, 63.510], ["M9", 185.080, 65.510], ["M9", 185.080, 67.510], ["M9", 185.080, 69.510], ["M9", 185.080, 71.510], ["M9", 185.080, 73.510], ["M9", 179.080, 55.510], ["M9", 179.080, 57.510], ["M9", 179.080, 59.510], ["M9", 179.080, 61.510], ["M9", 179.080, 63.510], ["M9", 179.080, 65.510], ["M9", 179.080, 67.510], ["M9", 179.080, 69.510], ["M9", 179.080, 71.510], ["M9", 179.080, 73.510], ["M9", 173.080, 55.510], ["M9", 173.080, 57.510], ["M9", 173.080, 59.510], ["M9", 173.080, 61.510], ["M9", 173.080, 63.510], ["M9", 173.080, 65.510], ["M9", 173.080, 67.510], ["M9", 173.080, 69.510], ["M9", 173.080, 71.510], ["M9", 173.080, 73.510], ["M9", 35.080, 105.510], ["M9", 35.080, 107.510], ["M9", 35.080, 109.510], ["M9", 35.080, 111.510], ["M9", 35.080, 113.510], ["M9", 35.080, 115.510], ["M9", 35.080, 117.510], ["M9", 35.080, 119.510], ["M9", 35.080, 121.510], ["M9", 35.080, 123.510], ["M9", 29.080, 105.510], ["M9", 29.080, 107.510], ["M9", 29.080, 109.510], ["M9", 29.080, 111.510], ["M9", 29.080, 113.510], ["M9", 29.080, 115.510], ["M9", 29.080, 117.510], ["M9", 29.080, 119.510], ["M9", 29.080, 121.510], ["M9", 29.080, 123.510], ["M9", 23.080, 105.510], ["M9", 23.080, 107.510], ["M9", 23.080, 109.510], ["M9", 23.080, 111.510], ["M9", 23.080, 113.510], ["M9", 23.080, 115.510], ["M9", 23.080, 117.510], ["M9", 23.080, 119.510], ["M9", 23.080, 121.510], ["M9", 23.080, 123.510], ["M9", 89.080, 105.510], ["M9", 89.080, 107.510], ["M9", 89.080, 109.510], ["M9", 89.080, 111.510], ["M9", 89.080, 113.510], ["M9", 89.080, 115.510], ["M9", 89.080, 117.510], ["M9", 89.080, 119.510], ["M9", 89.080, 121.510], ["M9", 89.080, 123.510], ["M9", 83.080, 105.510], ["M9", 83.080, 107.510], ["M9", 83.080, 109.510], ["M9", 83.080, 111.510], ["M9", 83.080, 113.510], ["M9", 83.080, 115.510], ["M9", 83.080, 117.510], ["M9", 83.080, 119.510], ["M9", 83.080, 121.510], ["M9", 83.080, 123.510], ["M9", 77.080, 105.510], ["M9", 77.080, 107.510], ["M9", 77.080, 109.510], ["M9", 77.080, 111.510], ["M9", 77.080, 113.510], ["M9", 77.080, 115.510], ["M9", 77.080, 117.510], ["M9", 77.080, 119.510], ["M9", 77.080, 121.510], ["M9", 77.080, 123.510], ["M9", 71.080, 105.510], ["M9", 71.080, 107.510], ["M9", 71.080, 109.510], ["M9", 71.080, 111.510], ["M9", 71.080, 113.510], ["M9", 71.080, 115.510], ["M9", 71.080, 117.510], ["M9", 71.080, 119.510], ["M9", 71.080, 121.510], ["M9", 71.080, 123.510], ["M9", 137.080, 105.510], ["M9", 137.080, 107.510], ["M9", 137.080, 109.510], ["M9", 137.080, 111.510], ["M9", 137.080, 113.510], ["M9", 137.080, 115.510], ["M9", 137.080, 117.510], ["M9", 137.080, 119.510], ["M9", 137.080, 121.510], ["M9", 137.080, 123.510], ["M9", 131.080, 105.510], ["M9", 131.080, 107.510], ["M9", 131.080, 109.510], ["M9", 131.080, 111.510], ["M9", 131.080, 113.510], ["M9", 131.080, 115.510], ["M9", 131.080, 117.510], ["M9", 131.080, 119.510], ["M9", 131.080, 121.510], ["M9", 131.080, 123.510], ["M9", 125.080, 105.510], ["M9", 125.080, 107.510], ["M9", 125.080, 109.510], ["M9", 125.080, 111.510], ["M9", 125.080, 113.510], ["M9", 125.080, 115.510], ["M9", 125.080, 117.510], ["M9", 125.080, 119.510], ["M9", 125.080, 121.510], ["M9", 125.080, 123.510], ["M9", 185.080, 105.510], ["M9", 185.080, 107.510], ["M9", 185.080, 109.510], ["M9", 185.080, 111.510], ["M9", 185.080, 113.510], ["M9", 185.080, 115.510], ["M9", 185.080, 117.510], ["M9", 185.080, 119.510], ["M9", 185.080, 121.510], ["M9", 185.080, 123.510], ["M9", 179.080, 105.510], ["M9", 179.080, 107.510], ["M9", 179.080, 109.510], ["M9", 179.080, 111.510], ["M9", 179.080, 113.510], ["M9", 179.080, 115.510], ["M9", 179.080, 117.510], ["M9", 179.080, 119.510], ["M9", 179.080, 121.510], ["M9", 179.080, 123.510], ["M9", 173.080, 105.510], ["M9", 173.080, 107.510], ["M9", 173.080, 109.510], ["M9", 173.080, 111.510], ["M9", 173.080, 113.510], ["M9", 173.080, 115.510], ["M9", 173.080, 117.510], ["M9", 173.080, 119.510], ["M9", 173.080, 121.510], ["M9", 173.080, 123.510], ["M9", 35.080, 155.510], ["M9", 35.080, 157.510], ["M9", 35.080, 159.510], ["M9", 35.080, 161.510], ["M9", 35.080, 163.510], ["M9", 35.080, 165.510], ["M9", 35.080, 167.510], ["M9", 35.080, 169.510], ["M9", 35.080, 171.510], ["M9", 35.080, 173.510], ["M9", 29.080, 155.510], ["M9", 29.080, 157.510], ["M9", 29.080, 159.510], ["M9", 29.080, 161.510], ["M9", 29.080, 163.510], ["M9", 29.080, 165.510], ["M9", 29.080, 167.510], ["M9", 29.080, 169.510], ["M9", 29.080, 171.510], ["M9", 29.080, 173.510], ["M9", 23.080, 155.510], ["M9", 23.080, 157.510], ["M9", 23.080, 159.510], ["M9", 23.080, 161.510], ["M9", 23.080, 163.510], ["M9", 23.080, 165.510], ["M9", 23.080, 167.510], ["M9", 23.080, 169.510], ["M9", 23.080, 171.510], ["M9", 23.080, 173.510], ["M9", 89.080, 155.510], ["M9", 89.080, 157.510], ["M9", 89.080, 159.510], ["M9", 89.080, 161.510], ["M9", 89.080, 163.510], ["M9", 89.080, 165.510], ["M9", 89.080, 167.510], ["M9", 89.080, 169.510], ["M9", 89.080, 171.510], ["M9", 89.080, 173.510], ["M9", 83.080, 155.510], ["M9", 83.080, 157.510], ["M9", 83.080, 159.510], ["M9", 83.080, 161.510], ["M9", 83.080, 163.510], ["M9", 83.080, 165.510], ["M9", 83.080, 167.510], ["M9", 83.080, 169.510], ["M9", 83.080, 171.510], ["M9", 83.080, 173.510], ["M9", 77.080, 155.510], ["M9", 77.080, 157.510], ["M9", 77.080, 159.510], ["M9", 77.080, 161.510], ["M9", 77.080, 163.510], ["M9", 77.080, 165.510], ["M9", 77.080, 167.510], ["M9", 77.080, 169.510], ["M9", 77.080, 171.510], ["M9", 77.080, 173.510], ["M9", 71.080, 155.510], ["M9", 71.080, 157.510], ["M9", 71.080, 159.510], ["M9", 71.080, 161.510], ["M9", 71.080, 163.510], ["M9", 71.080, 165.510], ["M9", 71.080, 167.510], ["M9", 71.080, 169.510], ["M9", 71.080, 171.510], ["M9", 71.080, 173.510], ["M9", 185.080, 155.510], ["M9", 185.080, 157.510], ["M9", 185.080, 159.510], ["M9", 185.080, 161.510], ["M9", 185.080, 163.510], ["M9", 185.080, 165.510], ["M9", 185.080, 167.510], ["M9", 185.080, 169.510], ["M9", 185.080, 171.510], ["M9", 185.080, 173.510], ["M9", 179.080, 155.510], ["M9", 179.080, 157.510], ["M9", 179.080, 159.510], ["M9", 179.080, 161.510], ["M9", 179.080, 163.510], ["M9", 179.080, 165.510], ["M9", 179.080, 167.510], ["M9", 179.080, 169.510], ["M9", 179.080, 171.510], ["M9", 179.080, 173.510], ["M9", 173.080, 155.510], ["M9", 173.080, 157.510], ["M9", 173.080, 159.510], ["M9", 173.080, 161.510], ["M9", 173.080, 163.510], ["M9", 173.080, 165.510], ["M9", 173.080, 167.510], ["M9", 173.080, 169.510], ["M9", 173.080, 171.510], ["M9", 173.080, 173.510], ["M9", 35.080, 205.510], ["M9", 35.080, 207.510], ["M9", 35.080, 209.510], ["M9", 35.080, 211.510], ["M9", 35.080, 213.510], ["M9", 35.080, 215.510], ["M9", 35.080, 217.510], ["M9", 35.080, 219.510], ["M9", 35.080, 221.510], ["M9", 35.080, 223.510], ["M9", 29.080, 205.510], ["M9", 29.080, 207.510], ["M9", 29.080, 209.510], ["M9", 29.080, 211.510], ["M9", 29.080, 213.510], ["M9", 29.080, 215.510], ["M9", 29.080, 217.510], ["M9", 29.080, 219.510], ["M9", 29.080, 221.510], ["M9", 29.080, 223.510], ["M9", 23.080, 205.510], ["M9", 23.080, 207.510], ["M9", 23.080, 209.510], ["M9", 23.080, 211.510], ["M9", 23.080, 213.510], ["M9", 23.080, 215.510], ["M9", 23.080, 217.510], ["M9", 23.080, 219.510], ["M9", 23.080, 221.510], ["M9", 23.080, 223.510], ["M9", 89.080, 205.510], ["M9", 89.080, 207.510], ["M9", 89.080, 209.510], ["M9", 89.080, 211.510], ["M9", 89.080, 213.510], ["M9", 89.080, 215.510], ["M9", 89.080, 217.510], ["M9", 89.080, 219.510], ["M9", 89.080, 221.510], ["M9", 89.080, 223.510], ["M9", 83.080, 205.510], ["M9", 83.080, 207.510], ["M9", 83.080, 209.510], ["M9", 83.080, 211.510], ["M9", 83.080, 213.510], ["M9", 83.080, 215.510], ["M9", 83.080, 217.510], ["M9", 83.080, 219.510], ["M9", 83.080, 221.510], ["M9", 83.080, 223.510], ["M9", 77.080, 205.510], ["M9", 77.080, 207.510], ["M9", 77.080, 209.510], ["M9", 77.080, 211.510], ["M9", 77.080, 213.510], ["M9", 77.080, 215.510], ["M9", 77.080, 217.510], ["M9", 77.080, 219.510], ["M9", 77.080, 221.510], ["M9", 77.080, 223.510], ["M9", 71.080, 205.510], ["M9", 71.080, 207.510], ["M9", 71.080, 209.510], ["M9", 71.080, 211.510], ["M9", 71.080, 213.510], ["M9", 71.080, 215.510], ["M9", 71.080, 217.510], ["M9", 71.080, 219.510], ["M9", 71.080, 221.510], ["M9", 71.080, 223.510], ["M9", 137.080, 205.510], ["M9", 137.080, 207.510], ["M9", 137.080, 209.510], ["M9", 137.080, 211.510], ["M9", 137.080, 213.510], ["M9", 137.080, 215.510], ["M9", 137.080, 217.510], ["M9", 137.080, 219.510], ["M9", 137.080, 221.510], ["M9", 137.080, 223.510], ["M9", 131.080, 205.510], ["M9", 131.080, 207.510], ["M9", 131.080, 209.510], ["M9", 131.080, 211.510], ["M9", 131.080, 213.510], ["M9", 131.080, 215.510], ["M9", 131.080, 217.510], ["M9", 131.080, 219.510], ["M9", 131.080, 221.510], ["M9", 131.080, 223.510], ["M9", 125.080, 205.510], ["M9", 125.080, 207.510], ["M9", 125.080, 209.510], ["M9", 125.080, 211.510], ["M9", 125.080, 213.510], ["M9", 125.080, 215.510], ["M9", 125.080, 217.510], ["M9", 125.080, 219.510], ["M9", 125.080, 221.510], ["M9", 125.080, 223.510], ["M9", 185.080, 205.510], ["M9", 185.080, 207.510], ["M9", 185.080, 209.510], ["M9", 185.080, 211.510], ["M9", 185.080, 213.510], ["M9", 185.080, 215.510], ["M9", 185.080, 217.510], ["M9", 185.080, 219.510], ["M9", 185.080, 221.510], ["M9", 185.080, 223.510], ["M9", 179.080, 205.510], ["M9", 179.080, 207.510], ["M9", 179.080, 209.510], ["M9", 179.080, 211.510], ["M9", 179.080, 213.510], ["M9", 179.080, 215.510], ["M9", 179.080, 217.510], ["M9", 179.080, 219.510], ["M9", 179.080, 221.510], ["M9", 179.080, 223.510], ["M9", 173.080, 205.510], ["M9", 173.080, 207.510], ["M9", 173.080, 209.510], ["M9", 173.080, 211.510], ["M9", 173.080, 213.510], ["M9", 173.080, 215.510], ["M9", 173.080, 217.510], ["M9", 173.080, 219.510], ["M9", 173.080, 221.510], ["M9", 173.080, 223.510], ["M9", 35.080, 255.510], ["M9", 35.080, 257.510], ["M9", 35.080, 259.510], ["M9", 35.080, 261.510], ["M9", 35.080, 263.510], ["M9", 35.080, 265.510], ["M9", 35.080, 267.510], ["M9", 35.080, 269.510], ["M9", 35.080, 271.510], ["M9", 35.080, 273.510], ["M9", 29.080, 255.510], ["M9", 29.080, 257.510], ["M9", 29.080, 259.510], ["M9", 29.080, 261.510], ["M9", 29.080, 263.510], ["M9", 29.080, 265.510], ["M9", 29.080, 267.510], ["M9", 29.080, 269.510], ["M9", 29.080, 271.510], ["M9", 29.080, 273.510], ["M9", 23.080, 255.510], ["M9", 23.080, 257.510], ["M9", 23.080, 259.510], ["M9", 23.080, 261.510], ["M9", 23.080, 263.510], ["M9", 23.080, 265.510], ["M9", 23.080, 267.510], ["M9", 23.080, 269.510], ["M9", 23.080, 271.510], ["M9", 23.080, 273.510], ["M9", 89.080, 255.510], ["M9", 89.080, 257.510], ["M9", 89.080, 259.510], ["M9", 89.080, 261.510], ["M9", 89.080, 263.510], ["M9", 89.080, 265.510], ["M9", 89.080, 267.510], ["M9", 89.080, 269.510], ["M9", 89.080, 271.510], ["M9", 89.080, 273.510], ["M9", 83.080, 255.510], ["M9", 83.080, 257.510], ["M9", 83.080, 259.510], ["M9", 83.080, 261.510], ["M9", 83.080, 263.510], ["M9", 83.080, 265.510], ["M9", 83.080, 267.510], ["M9", 83.080, 269.510], ["M9", 83.080, 271.510], ["M9", 83.080, 273.510], ["M9", 77.080, 255.510], ["M9", 77.080, 257.510], ["M9", 77.080, 259.510], ["M9", 77.080, 261.510], ["M9", 77.080, 263.510], ["M9", 77.080, 265.510], ["M9", 77.080, 267.510], ["M9", 77.080, 269.510], ["M9", 77.080, 271.510], ["M9", 77.080, 273.510], ["M9", 71.080, 255.510], ["M9", 71.080, 257.510], ["M9", 71.080, 259.510], ["M9", 71.080, 261.510], ["M9", 71.080, 263.510], ["M9", 71.080, 265.510], ["M9", 71.080, 267.510], ["M9", 71.080, 269.510], ["M9", 71.080, 271.510], ["M9", 71.080, 273.510], ["M9", 137.080, 255.510], ["M9", 137.080, 257.510], ["M9", 137.080, 259.510], ["M9", 137.080, 261.510], ["M9", 137.080, 263.510], ["M9", 137.080, 265.510], ["M9", 137.080, 267.510], ["M9", 137.080, 269.510], ["M9", 137.080, 271.510], ["M9", 137.080, 273.510], ["M9", 131.080, 255.510], ["M9", 131.080, 257.510], ["M9", 131.080, 259.510], ["M9", 131.080, 261.510], ["M9", 131.080, 263.510], ["M9", 131.080, 265.510], ["M9", 131.080, 267.510], ["M9", 131.080, 269.510], ["M9", 131.080, 271.510], ["M9", 131.080, 273.510], ["M9", 125.080, 255.510], ["M9", 125.080, 257.510], ["M9", 125.080, 259.510], ["M9", 125.080, 261.510], ["M9", 125.080, 263.510], ["M9", 125.080, 265.510], ["M9", 125.080, 267.510], ["M9", 125.080, 269.510], ["M9", 125.080, 271.510], ["M9", 125.080, 273.510], ["M9", 185.080, 255.510], ["M9", 185.080, 257.510], ["M9", 185.080, 259.510], ["M9", 185.080, 261.510], ["M9", 185.080, 263.510], ["M9", 185.080, 265.510], ["M9", 185.080, 267.510], ["M9", 185.080, 269.510], ["M9", 185.080, 271.510], ["M9", 185.080, 273.510], ["M9", 179.080, 255.510], ["M9", 179.080, 257.510], ["M9", 179.080, 259.510], ["M9", 179.080, 261.510], ["M9", 179.080, 263.510], ["M9", 179.080, 265.510], ["M9", 179.080, 267.510], ["M9", 179.080, 269.510], ["M9", 179.080, 271.510], ["M9", 179.080, 273.510], ["M9", 173.080, 255.510], ["M9", 173.080, 257.510], ["M9", 173.080, 259.510], ["M9", 173.080, 261.510], ["M9", 173.080, 263.510], ["M9", 173.080, 265.510], ["M9", 173.080, 267.510], ["M9", 173.080, 269.510], ["M9", 173.080, 271.510], ["M9", 173.080, 273.510]]
sources.VSS = [["M9", 62.080, 30.510], ["M9", 62.080, 32.510], ["M9", 62.080, 34.510], ["M9", 62.080, 36.510], ["M9", 62.080, 38.510], ["M9", 62.080, 40.510], ["M9", 62.080, 42.510], ["M9", 62.080, 44.510], ["M9", 62.080, 46.510], ["M9", 62.080, 48.510], ["M9", 56.080, 30.510], ["M9", 56.080, 32.510], ["M9", 56.080, 34.510], ["M9", 56.080, 36.510], ["M9", 56.080, 38.510], ["M9", 56.080, 40.510], ["M9", 56.080, 42.510], ["M9", 56.080, 44.510], ["M9", 56.080, 46.510], ["M9", 56.080, 48.510], ["M9", 50.080, 30.510], ["M9", 50.080, 32.510], ["M9", 50.080, 34.510], ["M9", 50.080, 36.510], ["M9", 50.080, 38.510], ["M9", 50.080, 40.510], ["M9", 50.080, 42.510], ["M9", 50.080, 44.510], ["M9", 50.080, 46.510], ["M9", 50.080, 48.510], ["M9", 110.080, 30.510], ["M9", 110.080, 32.510], ["M9", 110.080, 34.510], ["M9", 110.080, 36.510], ["M9", 110.080, 38.510], ["M9", 110.080, 40.510], ["M9", 110.080, 42.510], ["M9", 110.080, 44.510], ["M9", 110.080, 46.510], ["M9", 110.080, 48.510], ["M9", 104.080, 30.510], ["M9", 104.080, 32.510], ["M9", 104.080, 34.510], ["M9", 104.080, 36.510], ["M9", 104.080, 38.510], ["M9", 104.080, 40.510], ["M9", 104.080, 42.510], ["M9", 104.080, 44.510], ["M9", 104.080, 46.510], ["M9", 104.080, 48.510], ["M9", 98.080, 30.510], ["M9", 98.080, 32.510], ["M9", 98.080, 34.510], ["M9", 98.080, 36.510], ["M9", 98.080, 38.510], ["M9", 98.080, 40.510], ["M9", 98.080, 42.510], ["M9", 98.080, 44.510], ["M9", 98.080, 46.510], ["M9", 98.080, 48.510], ["M9", 164.080, 30.510], ["M9", 164.080, 32.510], ["M9", 164.080, 34.510], ["M9", 164.080, 36.510], ["M9", 164.080, 38.510], ["M9", 164.080, 40.510], ["M9", 164.080, 42.510], ["M9", 164.080, 44.510], ["M9", 164.080, 46.510], ["M9", 164.080, 48.510], ["M9", 158.080, 30.510], ["M9", 158.080, 32.510], ["M9", 158.080, 34.510], ["M9", 158.080, 36.510], ["M9", 158.080, 38.510], ["M9", 158.080, 40.510], ["M9", 158.080, 42.510], ["M9", 158.080, 44.510], ["M9", 158.080, 46.510], ["M9", 158.080, 48.510], ["M9", 152.080, 30.510], ["M9", 152.080, 32.510], ["M9", 152.080, 34.510], ["M9", 152.080, 36.510], ["M9", 152.080, 38.510], ["M9", 152.080, 40.510], ["M9", 152.080, 42.510], ["M9", 152.080, 44.510], ["M9", 152.080, 46.510], ["M9", 152.080, 48.510], ["M9", 146.080, 30.510], ["M9", 146.080, 32.510], ["M9", 146.080, 34.510], ["M9", 146.080, 36.510], ["M9", 146.080, 38.510], ["M9", 146.080, 40.510], ["M9", 146.080, 42.510], ["M9", 146.080, 44.510], ["M9", 146.080, 46.510], ["M9", 146.080, 48.510], ["M9", 212.080, 30.510], ["M9", 212.080, 32.510], ["M9", 212.080, 34.510], ["M9", 212.080, 36.510], ["M9", 212.080, 38.510], ["M9", 212.080, 40.510], ["M9", 212.080, 42.510], ["M9", 212.080, 44.510], ["M9", 212.080, 46.510], ["M9", 212.080, 48.510], ["M9", 206.080, 30.510], ["M9", 206.080, 32.510], ["M9", 206.080, 34.510], ["M9", 206.080, 36.510], ["M9", 206.080, 38.510], ["M9", 206.080, 40.510], ["M9", 206.080, 42.510], ["M9", 206.080, 44.510], ["M9", 206.080, 46.510], ["M9", 206.080, 48.510], ["M9", 200.080, 30.510], ["M9", 200.080, 32.510], ["M9", 200.080, 34.510], ["M9", 200.080, 36.510], ["M9", 200.080, 38.510], ["M9", 200.080, 40.510], ["M9", 200.080, 42.510], ["M9", 200.080, 44.510], ["M9", 200.080, 46.510], ["M9", 200.080, 48.510], ["M9", 62.080, 80.510], ["M9", 62.080, 82.510], ["M9", 62.080, 84.510], ["M9", 62.080, 86.510], ["M9", 62.080, 88.510], ["M9", 62.080, 90.510], ["M9", 62.080, 92.510], ["M9", 62.080, 94.510], ["M9", 62.080, 96.510], ["M9", 62.080, 98.510], ["M9", 56.080, 80.510], ["M9", 56.080, 82.510], ["M9", 56.080, 84.510], ["M9", 56.080, 86.510], ["M9", 56.080, 88.510], ["M9", 56.080, 90.510], ["M9", 56.080, 92.510], ["M9", 56.080, 94.510], ["M9", 56.080, 96.510], ["M9", 56.080, 98.510], ["M9", 50.080, 80.510], ["M9", 50.080, 82.510], ["M9", 50.080, 84.510], ["M9", 50.080, 86.510], ["M9", 50.080, 88.510], ["M9", 50.080, 90.510], ["M9", 50.080, 92.510], ["M9", 50.080, 94.510], ["M9", 50.080, 96.510], ["M9", 50.080, 98.510], ["M9", 110.080, 80.510], ["M9", 110.080, 82.510], ["M9", 110.080, 84.510], ["M9", 110.080, 86.510], ["M9", 110.080, 88.510], ["M9", 110.080, 90.510], ["M9", 110.080, 92.510], ["M9", 110.080, 94.510], ["M9", 110.080, 96.510], ["M9", 110.080, 98.510], ["M9", 104.080, 80.510], ["M9", 104.080, 82.510], ["M9", 104.080, 84.510], ["M9", 104.080, 86.510], ["M9", 104.080, 88.510], ["M9", 104.080, 90.510], ["M9", 104.080, 92.510], ["M9", 104.080, 94.510], ["M9", 104.080, 96.510], ["M9", 104.080, 98.510], ["M9", 98.080, 80.510], ["M9", 98.080, 82.510], ["M9", 98.080, 84.510], ["M9", 98.080, 86.510], ["M9", 98.080, 88.510], ["M9", 98.080, 90.510], ["M9", 98.080, 92.510], ["M9", 98.080, 94.510], ["M9", 98.080, 96.510], ["M9", 98.080, 98.510], ["M9", 164.080, 80.510], ["M9", 164.080, 82.510], ["M9", 164.080, 84.510], ["M9", 164.080, 86.510], ["M9", 164.080, 88.510], ["M9", 164.080, 90.510], ["M9", 164.080, 92.510], ["M9", 164.080, 94.510], ["M9", 164.080, 96.510], ["M9", 164.080, 98.510], ["M9", 158.080, 80.510], ["M9", 158.080, 82.510], ["M9", 158.080, 84.510], ["M9", 158.080, 86.510], ["M9", 158.080, 88.510], ["M9", 158.080, 90.510], ["M9", 158.080, 92.510], ["M9", 158.080, 94.510], ["M9", 158.080, 96.510], ["M9", 158.080, 98.510], ["M9", 152.080, 80.510], ["M9", 152.080, 82.510], ["M9", 152.080, 84.510], ["M9", 152.080, 86.510], ["M9", 152.080, 88.510], ["M9", 152.080, 90.510], ["M9", 152.080, 92.510], ["M9", 152.080, 94.510], ["M9", 152.080, 96.510], ["M9", 152.080, 98.510], ["M9", 146.080, 80.510], ["M9", 146.080, 82.510], ["M9", 146.080, 84.510], ["M9", 146.080, 86.510], ["M9", 146.080, 88.510], ["M9", 146.080, 90.510], ["M9", 146.080, 92.510], ["M9", 146.080, 94.510], ["M9", 146.080, 96.510], ["M9", 146.080, 98.510], ["M9", 212.080, 80.510], ["M9", 212.080, 82.510], ["M9", 212.080, 84.510], ["M9", 212.080, 86.510], ["M9", 212.080, 88.510], ["M9", 212.080, 90.510], ["M9", 212.080, 92.510], ["M9", 212.080, 94.510], ["M9", 212.080, 96.510], ["M9", 212.080, 98.510], ["M9", 206.080, 80.510], ["M9", 206.080, 82.510], ["M9", 206.080, 84.510], ["M9", 206.080, 86.510], ["M9", 206.080, 88.510], ["M9", 206.080, 90.510], ["M9", 206.080, 92.510], ["M9", 206.080, 94.510], ["M9", 206.080, 96.510], ["M9", 206.080, 98.510], ["M9", 200.080, 80.510], ["M9", 200.080, 82.510], ["M9", 200.080, 84.510], ["M9", 200.080, 86.510], ["M9", 200.080, 88.510], ["M9", 200.080, 90.510], ["M9", 200.080, 92.510], ["M9", 200.080, 94.510], ["M9", 200.080, 96.510], ["M9", 200.080, 98.510], ["M9", 62.080, 130.510], ["M9", 62.080, 132.510], ["M9", 62.080, 134.510], ["M9", 62.080, 136.510], ["M9", 62.080, 138.510], ["M9", 62.080, 140.510], ["M9", 62.080, 142.510], ["M9", 62.080, 144.510], ["M9", 62.080, 146.510], ["M9", 62.080, 148.510], ["M9", 56.080, 130.510], ["M9", 56.080, 132.510], ["M9", 56.080, 134.510], ["M9", 56.080, 136.510], ["M9", 56.080, 138.510], ["M9", 56.080, 140.510], ["M9", 56.080, 142.510], ["M9", 56.080, 144.510], ["M9", 56.080, 146.510], ["M9", 56.080, 148.510], ["M9", 50.080, 130.510], ["M9", 50.080, 132.510], ["M9", 50.080, 134.510], ["M9", 50.080, 136.510], ["M9", 50.080, 138.510], ["M9", 50.080, 140.510], ["M9", 50.080, 142.510], ["M9", 50.080, 144.510], ["M9", 50.080, 146.510], ["M9", 50.080, 148.510], ["M9", 110.080, 130.510], ["M9", 110.080, 132.510], ["M9", 110.080, 134.510], ["M9", 110.080, 136.510], ["M9", 110.080, 138.510], ["M9", 110.080, 140.510], ["M9", 110.080, 142.510], ["M9", 110.080, 144.510], ["M9", 110.080, 146.510], ["M9", 110.080, 148.510], ["M9", 104.080, 130.510], ["M9", 104.080, 132.510], ["M9", 104.080, 134.510], ["M9", 104.080, 136.510], ["M9", 104.080, 138.510], ["M9", 104.080, 140.510], ["M9", 104.080, 142.510], ["M9", 104.080, 144.510], ["M9", 104.080, 146.510], ["M9", 104.080, 148.510], ["M9", 98.080, 130.510], ["M9", 98.080, 132.510], ["M9", 98.080, 134.510], ["M9", 98.080, 136.510], ["M9", 98.080, 138.510], ["M9", 98.080, 140.510], ["M9", 98.080, 142.510], ["M9", 98.080, 144.510], ["M9", 98.080, 146.510], ["M9", 98.080, 148.510], ["M9", 164.080, 130.510], ["M9", 164.080, 132.510], ["M9", 164.080, 134.510], ["M9", 164.080, 136.510], ["M9", 164.080, 138.510], ["M9", 164.080, 140.510], ["M9", 164.080, 142.510], ["M9", 164.080, 144.510], ["M9", 164.080, 146.510], ["M9", 164.080, 148.510], ["M9", 158.080, 130.510], ["M9", 158.080, 132.510], ["M9", 158.080, 134.510], ["M9", 158.080, 136.510], ["M9", 158.080, 138.510], ["M9", 158.080, 140.510], ["M9", 158.080, 142.510], ["M9", 158.080, 144.510], ["M9", 158.080, 146.510], ["M9", 158.080, 148.510], ["M9", 152.080, 130.510], ["M9", 152.080, 132.510], ["M9", 152.080, 134.510], ["M9", 152.080, 136.510], ["M9", 152.080, 138.510], ["M9", 152.080, 140.510], ["M9", 152.080, 142.510], ["M9", 152.080, 144.510], ["M9", 152.080, 146.510], ["M9", 152.080, 148.510], ["M9", 146.080, 130.510], ["M9", 146.080, 132.510], ["M9", 146.080, 134.510], ["M9", 146.080, 136.510], ["M9", 146.080, 138.510], ["M9", 146.080, 140.510], ["M9", 146.080, 142.510], ["M9", 146.080, 144.510], ["M9", 146.080, 146.510], ["M9", 146.080, 148.510], ["M9", 212.080, 130.510], ["M9", 212.080, 132.510], ["M9", 212.080, 134.510], ["M9", 212.080, 136.510], ["M9", 212.080, 138.510], ["M9", 212.080, 140.510], ["M9", 212.080, 142.510], ["M9", 212.080, 144.510], ["M9", 212.080, 146.510], ["M9", 212.080, 148.510], ["M9", 206.080, 130.510], ["M9", 206.080, 132.510], ["M9", 206.080, 134.510], ["M9", 206.080, 136.510], ["M9", 206.080, 138.510], ["M9", 206.080, 140.510], ["M9", 206.080, 142.510], ["M9", 206.080, 144.510], ["M9", 206.080, 146.510], ["M9", 206.080, 148.510], ["M9", 200.080, 130.510], ["M9", 200.080, 132.510], ["M9", 200.080, 134.510], ["M9", 200.080, 136.510], ["M9", 200.080, 138.510], ["M9", 200.080, 140.510], ["M9", 200.080, 142.510], ["M9", 200.080, 144.510], ["M9", 200.080, 146.510], ["M9", 200.080, 148.510], ["M9", 62.080, 180.510], ["M9", 62.080, 182.510], ["M9", 62.080, 184.510], ["M9", 62.080, 186.510], ["M9", 62.080, 188.510], ["M9", 62.080, 190.510], ["M9", 62.080, 192.510], ["M9", 62.080, 194.510], ["M9", 62.080, 196.510], ["M9", 62.080, 198.510], ["M9", 56.080, 180.510], ["M9", 56.080, 182.510], ["M9", 56.080, 184.510], ["M9", 56.080, 186.510], ["M9", 56.080, 188.510], ["M9", 56.080, 190.510], ["M9", 56.080, 192.510], ["M9", 56.080, 194.510], ["M9", 56.080, 196.510], ["M9", 56.080, 198.510], ["M9", 50.080, 180.510], ["M9", 50.080, 182.510], ["M9", 50.080, 184.510], ["M9", 50.080, 186.510], ["M9", 50.080, 188.510], ["M9", 50.080, 190.510], ["M9", 50.080, 192.510], ["M9", 50.080, 194.510], ["M9", 50.080, 196.510], ["M9", 50.080, 198.510], ["M9", 110.080, 180.510], ["M9", 110.080, 182.510], ["M9", 110.080, 184.510], ["M9", 110.080, 186.510], ["M9", 110.080, 188.510], ["M9", 110.080, 190.510], ["M9", 110.080, 192.510], ["M9", 110.080, 194.510], ["M9", 110.080, 196.510], ["M9", 110.080, 198.510], ["M9", 104.080, 180.510], ["M9", 104.080, 182.510], ["M9", 104.080, 184.510], ["M9", 104.080, 186.510], ["M9", 104.080, 188.510], ["M9", 104.080, 190.510], ["M9", 104.080, 192.510], ["M9", 104.080, 194.510], ["M9", 104.080, 196.510], ["M9", 104.080, 198.510], ["M9", 98.080, 180.510], ["M9", 98.080, 182.510], ["M9", 98.080, 184.510], ["M9", 98.080, 186.510], ["M9", 98.080, 188.510], ["M9", 98.080, 190.510], ["M9", 98.080, 192.510], ["M9", 98.080, 194.510], ["M9", 98.080, 196.510], ["M9", 98.080, 198.510], ["M9", 164.080, 180.510], ["M9", 164.080, 182.510], ["M9", 164.080, 184.510], ["M9", 164.080, 186.510], ["M9", 164.080, 188.510], ["M9", 164.080, 190.510], ["M9", 164.080, 192.510], ["M9", 164.080, 194.510], ["M9", 164.080, 196.510], ["M9", 164.080, 198.510], ["M9", 158.080, 180.510], ["M9", 158.080, 182.510], ["M9", 158.080, 184.510], ["M9", 158.080, 186.510], ["M9", 158.080, 188.510], ["M9", 158.080, 190.510], ["M9", 158.080, 192.510], ["M9", 158.080, 194.510], ["M9", 158.080, 196.510], ["M9", 158.080, 198.510], ["M9", 152.080, 180.510], ["M9", 152.080, 182.510], ["M9", 152.080, 184.510], ["M9", 152.080, 186.510], ["M9", 152.080, 188.510], ["M9", 152.080, 190.510], ["M9", 152.080, 192.510], ["M9", 152.080, 194.510], ["M9", 152.080, 196.510], ["M9", 152.080, 198.510], ["M9", 146.080, 180.510], ["M9", 146.080, 182.510], ["M9", 146.080, 184.510], ["M9", 146.080, 186.510], ["M9", 146.080, 188.510], ["M9", 146.080, 190.510], ["M9", 146.080, 192.510], ["M9", 146.080, 194.510], ["M9", 146.080, 196.510], ["M9", 146.080, 198.510], ["M9", 212.080, 180.510], ["M9", 212.080, 182.510], ["M9", 212.080, 184.510], ["M9", 212.080, 186.510], ["M9", 212.080, 188.510], ["M9", 212.080, 190.510], ["M9", 212.080, 192.510], ["M9", 212.080, 194.510], ["M9", 212.080, 196.510], ["M9", 212.080, 198.510], ["M9", 206.080, 180.510], ["M9", 206.080, 182.510], ["M9", 206.080, 184.510], ["M9", 206.080, 186.510], ["M9", 206.080, 188.510], ["M9", 206.080, 190.510], ["M9", 206.080, 192.510], ["M9", 206.080, 194.510], ["M9", 206.080, 196.510], ["M9", 206.080, 198.510], ["M9", 200.080, 180.510], ["M9", 200.080, 182.510], ["M9", 200.080, 184.510], ["M9", 200.080, 186.510], ["M9", 200.080, 188.510], ["M9", 200.080, 190.510], ["M9", 200.080, 192.510], ["M9", 200.080, 194.510], ["M9", 200.080, 196.510], ["M9", 200.080, 198.510], ["M9", 62.080, 230.510], ["M9", 62.080, 232.510], ["M9", 62.080, 234.510], ["M9", 62.080, 236.510], ["M9", 62.080, 238.510], ["M9", 62.080, 240.510], ["M9", 62.080, 242.510], ["M9", 62.080, 244.510], ["M9", 62.080, 246.510], ["M9", 62.080, 248.510], ["M9", 56.080, 230.510], ["M9", 56.080, 232.510], ["M9", 56.080, 234.510], ["M9", 56.080, 236.510], ["M9", 56.080, 238.510], ["M9", 56.080, 240.510], ["M9", 56.080, 242.510], ["M9", 56.080, 244.510], ["M9", 56.080, 246.510], ["M9", 56.080, 248.510], ["M9", 50.080, 230.510], ["M9", 50.080, 232.510], ["M9", 50.080, 234.510], ["M9", 50.080, 236.510], ["M9", 50.080, 238.510], ["M9", 50.080, 240.510], ["M9", 50.080, 242.510], ["M9", 50.080, 244.510], ["M9", 50.080, 246.510], ["M9", 50.080, 248.510], ["M9", 110.080, 230.510], ["M9", 110.080, 232.510], ["M9", 110.080, 234.510], ["M9", 110.080, 236.510], ["M9", 110.080, 238.510], ["M9", 110.080, 240.510], ["M9", 110.080, 242.510], ["M9", 110.080, 244.510], ["M9", 110.080, 246.510], ["M9", 110.080, 248.510], ["M9", 104.080, 230.510], ["M9", 104.080, 232.510], ["M9", 104.080, 234.510], ["M9", 104.080, 236.510], ["M9", 104.080, 238.510], ["M9", 104.080, 240.510], ["M9", 104.080, 242.510], ["M9", 104.080, 244.510], ["M9", 104.080, 246.510], ["M9", 104.080, 248.510], ["M9", 98.080, 230.510], ["M9", 98.080, 232.510], ["M9", 98.080, 234.510], ["M9", 98.080, 236.510], ["M9", 98.080, 238.510], ["M9", 98.080, 240.510], ["M9", 98.080, 242.510], ["M9", 98.080, 244.510], ["M9", 98.080, 246.510], ["M9", 98.080, 248.510], ["M9", 164.080, 230.510], ["M9", 164.080, 232.510], ["M9", 164.080, 234.510], ["M9", 164.080, 236.510], ["M9", 164.080, 238.510], ["M9", 164.080, 240.510], ["M9", 164.080, 242.510], ["M9", 164.080, 244.510], ["M9", 164.080, 246.510], ["M9", 164.080, 248.510], ["M9", 158.080, 230.510], ["M9", 158.080, 232.510], ["M9", 158.080, 234.510], ["M9", 158.080, 236.510], ["M9", 158.080, 238.510], ["M9", 158.080, 240.510], ["M9", 158.080, 242.510], ["M9", 158.080, 244.510], ["M9", 158.080, 246.510], ["M9", 158.080, 248.510], ["M9", 152.080, 230.510], ["M9", 152.080, 232.510], ["M9", 152.080, 234.510], ["M9", 152.080, 236.510], ["M9", 152.080, 238.510], ["M9", 152.080, 240.510], ["M9", 152.080, 242.510], ["M9", 152.080, 244.510], ["M9", 152.080, 246.510], ["M9", 152.080, 248.510], ["M9", 146.080, 230.510], ["M9", 146.080, 232.510], ["M9", 146.080, 234.510], ["M9", 146.080, 236.510], ["M9", 146.080, 238.510], ["M9", 146.080, 240.510], ["M9", 146.080, 242.510], ["M9", 146.080, 244.510], ["M9", 146.080, 246.510], ["M9", 146.080, 248.510], ["M9", 212.080, 230.510], ["M9", 212.080, 232.510], ["M9", 212.080, 234.510], ["M9", 212.080, 236.510], ["M9", 212.080, 238.510], ["M9", 212.080, 240.510], ["M9", 212.080, 242.510], ["M9", 212.080, 244.510], ["M9", 212.080, 246.510], ["M9", 212.080, 248.510], ["M9", 206.080, 230.510], ["M9", 206.080, 232.510], ["M9", 206.080, 234.510], ["M9", 206.080, 236.510], ["M9", 206.080, 238.510], ["M9", 206.080, 240.510], ["M9", 206.080, 242.510], ["M9", 206.080, 244.510], ["M9", 206.080, 246.510], ["M9", 206.080, 248.510], ["M9", 200.080, 230.510], ["M9", 200.080, 232.510], ["M9", 200.080, 234.510], ["M9", 200.080, 236.510], ["M9", 200.080, 238.510], ["M9", 200.080, 240.510], ["M9", 200.080, 242.510], ["M9", 200.080, 244.510], ["M9", 200.080, 246.510], ["M9", 200.080, 248.510], ["M9", 62.080, 280.510], ["M9", 62.080, 282.510], ["M9", 62.080, 284.510], ["M9", 62.080, 286.510], ["M9", 62.080, 288.510], ["M9", 62.080, 290.510], ["M9", 62.080, 292.510], ["M9", 62.080, 294.510], ["M9", 62.080, 296.510], ["M9", 62.080, 298.510], ["M9", 56.080, 280.510], ["M9", 56.080, 282.510], ["M9", 56.080, 284.510], ["M9", 56.080, 286.510], ["M9", 56.080, 288.510], ["M9", 56.080, 290.510], ["M9", 56.080, 292.510], ["M9", 56.080, 294.510], ["M9", 56.080, 296.510], ["M9", 56.080, 298.510], ["M9", 50.080, 280.510], ["M9", 50.080, 282.510], ["M9", 50.080, 284.510], ["M9", 50.080, 286.510], ["M9", 50.080, 288.510], ["M9", 50.080, 290.510], ["M9", 50.080, 292.510], ["M9", 50.080, 294.510], ["M9", 50.080, 296.510], ["M9", 50.080, 298.510], ["M9", 110.080, 280.510], ["M9", 110.080, 282.510], ["M9", 110.080, 284.510], ["M9", 110.080, 286.510], ["M9", 110.080, 288.510], ["M9", 110.080, 290.510], ["M9", 110.080, 292.510], ["M9", 110.080, 294.510], ["M9", 110.080, 296.510], ["M9", 110.080, 298.510], ["M9", 104.080, 280.510], ["M9", 104.080, 282.510], ["M9", 104.080, 284.510], ["M9", 104.080, 286.510], ["M9", 104.080, 288.510], ["M9", 104.080, 290.510], ["M9", 104.080, 292.510], ["M9", 104.080, 294.510], ["M9", 104.080, 296.510], ["M9", 104.080, 298.510], ["M9", 98.080, 280.510], ["M9", 98.080, 282.510], ["M9", 98.080, 284.510], ["M9", 98.080, 286.510], ["M9", 98.080, 288.510], ["M9", 98.080, 290.510], ["M9", 98.080, 292.510], ["M9", 98.080, 294.510], ["M9", 98.080, 296.510], ["M9", 98.080, 298.510], ["M9", 164.080, 280.510], ["M9", 164.080, 282.510], ["M9", 164.080, 284.510], ["M9", 164.080, 286.510], ["M9", 164.080, 288.510], ["M9", 164.080, 290.510], ["M9", 164.080, 292.510], ["M9", 164.080, 294.510], ["M9", 164.080, 296.510], ["M9", 164.080, 298.510], ["M9", 158.080, 280.510], ["M9", 158.080, 282.510], ["M9", 158.080, 284.510], ["M9", 158.080, 286.510], ["M9", 158.080, 288.510], ["M9", 158.080, 290.510], ["M9", 158.080, 292.510], ["M9", 158.080, 294.510], ["M9", 158.080, 296.510], ["M9", 158.080, 298.510], ["M9", 152.080, 280.510], ["M9", 152.080, 282.510], ["M9", 152.080, 284.510], ["M9", 152.080, 286.510], ["M9", 152.080, 288.510], ["M9", 152.080, 290.510], ["M9", 152.080, 292.510], ["M9", 152.080, 294.510], ["M9", 152.080, 296.510], ["M9", 152.080, 298.510], ["M9", 146.080, 280.510], ["M9", 146.080, 282.510], ["M9", 146.080, 284.510], ["M9", 146.080, 286.510], ["M9", 146.080, 288.510], ["M9", 146.080, 290.510], ["M9", 146.080, 292.510], ["M9", 146.080, 294.510], ["M9", 146.080, 296.510], ["M9", 146.080, 298.510], ["M9", 212.080, 280.510], ["M9", 212.080, 282.510], ["M9", 212.080, 284.510], ["M9", 212.080, 286.510], ["M9", 212.080, 288.510], ["M9", 212.080, 290.510], ["M9", 212.080, 292.510], ["M9", 212.080, 294.510], ["M9", 212.080, 296.510], ["M9", 212.080, 298.510], ["M9", 206.080, 280.510], ["M9", 206.080, 282.510], ["M9", 206.080, 284.510], ["M9", 206.080, 286.510], ["M9", 206.080, 288.510], ["M9", 206.080, 290.510], ["M9", 206.080, 292.510], ["M9", 206.080, 294.510], ["M9", 206.080, 296.510], ["M9", 206.080, 298.510], ["M9", 200.080, 280.510], ["M9", 200.080, 282.510], ["M9", 200.080, 284.510], ["M9", 200.080, 286.510], ["M9", 200.080, 288.510], ["M9", 200.080, 290.510], ["M9", 200.080, 292.510], ["M9", 200.080, 294.510], ["M9", 200.080, 296.510], ["M9", 200.080, 298.510]]
sources.VDDA = [["M9", 129.383, 155.510], ["M9", 129.383, 157.510], ["M9", 129.383, 159.510], ["M9", 129.383, 161.510], ["M9", 129.383, 163.510], ["M9", 129.383, 165.510], ["M9", 129.383, 167.510], ["M9", 129.383, 169.510], ["M9", 129.383, 171.510], ["M9", 129.383, 173.510]]
