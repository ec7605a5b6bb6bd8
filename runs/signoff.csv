name,figure,value
combiner,bench_latency_cycles,12
combiner,bench_round_cycles,268
combiner,cell_area_um2,4746.45
combiner,core_area_um2,10694.7
combiner,die_area_um2,11148.5
combiner,excepted_endpoints,0
combiner,exceptions,2
combiner,hold_slack_ns,0.00638
combiner,period_ns,0.909
combiner,power_mw,19.1824
combiner,setup_slack_ns,0.015307
combiner,synth_cells,31066
combiner,timed_endpoints,20354
combiner,wire_length_um,222793
page_channel,bench_latency_cycles,12
page_channel,bench_round_cycles,268
page_channel,cell_area_um2,3119.19
page_channel,core_area_um2,9778.51
page_channel,die_area_um2,10360.5
page_channel,excepted_endpoints,0
page_channel,exceptions,2
page_channel,hold_slack_ns,0.0079
page_channel,period_ns,0.909
page_channel,power_mw,73.4053
page_channel,setup_slack_ns,0.006661
page_channel,synth_cells,14862
page_channel,timed_endpoints,19949
page_channel,wire_length_um,178833
stripe_recovery,bench_latency_cycles,12
stripe_recovery,bench_round_cycles,268
stripe_recovery,cell_area_um2,710.031
stripe_recovery,core_area_um2,69912.6
stripe_recovery,die_area_um2,71069.5
stripe_recovery,excepted_endpoints,860
stripe_recovery,exceptions,19
stripe_recovery,hold_slack_ns,0.004855
stripe_recovery,max_delays_ns,0.909
stripe_recovery,multicycles,24
stripe_recovery,period_ns,0.909
stripe_recovery,power_mw,116.209
stripe_recovery,round_streaming_cycles,256
stripe_recovery,setup_slack_ns,0.04012
stripe_recovery,synth_cells,2145
stripe_recovery,timed_endpoints,13013
stripe_recovery,wire_length_um,159003
stripe_recovery_eco,bench_latency_cycles,12
stripe_recovery_eco,bench_round_cycles,268
stripe_recovery_eco,cell_area_um2,676.25
stripe_recovery_eco,core_area_um2,69912.6
stripe_recovery_eco,die_area_um2,71069.5
stripe_recovery_eco,excepted_endpoints,860
stripe_recovery_eco,exceptions,19
stripe_recovery_eco,hold_slack_ns,0.006502
stripe_recovery_eco,max_delays_ns,0.909
stripe_recovery_eco,multicycles,24
stripe_recovery_eco,period_ns,0.909
stripe_recovery_eco,power_mw,115.748
stripe_recovery_eco,round_streaming_cycles,256
stripe_recovery_eco,setup_slack_ns,0.02878
stripe_recovery_eco,synth_cells,2065
stripe_recovery_eco,timed_endpoints,12961
stripe_recovery_eco,wire_length_um,157488
