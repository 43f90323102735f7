name,figure,value
combiner,bench_cycles_per_fragment,512
combiner,bench_latency_cycles,624
combiner,cell_area_um2,941556
combiner,core_area_um2,4.65802e+06
combiner,die_area_um2,4.98756e+06
combiner,excepted_endpoints,2610
combiner,exceptions,8
combiner,hold_slack_ns,0.118784
combiner,max_delays_ns,9.09
combiner,period_ns,9.09
combiner,power_mw,259.045
combiner,setup_slack_ns,0.332529
combiner,synth_cells,76201
combiner,timed_endpoints,56844
combiner,wire_length_um,4.32451e+06
combiner_revb,bench_cycles_per_fragment,512
combiner_revb,bench_latency_cycles,624
combiner_revb,cell_area_um2,938205
combiner_revb,core_area_um2,4.46746e+06
combiner_revb,die_area_um2,4.78807e+06
combiner_revb,excepted_endpoints,2610
combiner_revb,exceptions,8
combiner_revb,hold_slack_ns,0.089147
combiner_revb,max_delays_ns,9.09
combiner_revb,period_ns,9.09
combiner_revb,power_mw,256.817
combiner_revb,setup_slack_ns,0.067204
combiner_revb,synth_cells,76201
combiner_revb,timed_endpoints,56844
combiner_revb,wire_length_um,4.29749e+06
