name,figure,value
combiner,bench_cycles_per_fragment,512
combiner,bench_latency_cycles,624
combiner,cell_area_um2,954776
combiner,core_area_um2,4.65802e+06
combiner,die_area_um2,4.98756e+06
combiner,excepted_endpoints,2610
combiner,exceptions,8
combiner,hold_slack_ns,0.106825
combiner,max_delays_ns,9.09
combiner,period_ns,9.09
combiner,power_mw,261.265
combiner,setup_slack_ns,0.208866
combiner,synth_cells,76201
combiner,timed_endpoints,56844
combiner,wire_length_um,4.43258e+06
combiner_revb,bench_cycles_per_fragment,512
combiner_revb,bench_latency_cycles,624
combiner_revb,cell_area_um2,949904
combiner_revb,core_area_um2,4.46746e+06
combiner_revb,die_area_um2,4.78807e+06
combiner_revb,excepted_endpoints,2610
combiner_revb,exceptions,8
combiner_revb,hold_slack_ns,0.107126
combiner_revb,max_delays_ns,9.09
combiner_revb,period_ns,9.09
combiner_revb,power_mw,259.971
combiner_revb,setup_slack_ns,0.313155
combiner_revb,synth_cells,76201
combiner_revb,timed_endpoints,56844
combiner_revb,wire_length_um,4.31997e+06
