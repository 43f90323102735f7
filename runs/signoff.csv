name,figure,value
combiner,bench_cycles_per_fragment,512
combiner,bench_latency_cycles,624
combiner,cell_area_um2,961461
combiner,core_area_um2,5.69225e+06
combiner,die_area_um2,6.04662e+06
combiner,excepted_endpoints,2592
combiner,exceptions,8
combiner,hold_slack_ns,0.09665
combiner,max_delays_ns,9.09
combiner,period_ns,9.09
combiner,power_mw,266.792
combiner,setup_slack_ns,0.100674
combiner,synth_cells,79129
combiner,timed_endpoints,56614
combiner,wire_length_um,5.9586e+06
combiner_revb,bench_cycles_per_fragment,512
combiner_revb,bench_latency_cycles,624
combiner_revb,cell_area_um2,968247
combiner_revb,core_area_um2,5.43604e+06
combiner_revb,die_area_um2,5.80474e+06
combiner_revb,excepted_endpoints,2592
combiner_revb,exceptions,8
combiner_revb,hold_slack_ns,0.115459
combiner_revb,max_delays_ns,9.09
combiner_revb,period_ns,9.09
combiner_revb,power_mw,270.643
combiner_revb,setup_slack_ns,0.17319
combiner_revb,synth_cells,79129
combiner_revb,timed_endpoints,56614
combiner_revb,wire_length_um,6.03154e+06
