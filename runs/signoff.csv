name,figure,value
combiner,bench_cycles_per_fragment,512
combiner,bench_latency_cycles,624
combiner,cell_area_um2,967335
combiner,core_area_um2,5.69225e+06
combiner,die_area_um2,6.04662e+06
combiner,excepted_endpoints,2592
combiner,exceptions,8
combiner,hold_slack_ns,0.10483
combiner,max_delays_ns,9.09
combiner,period_ns,9.09
combiner,power_mw,267.509
combiner,setup_slack_ns,0.099833
combiner,synth_cells,79129
combiner,timed_endpoints,56614
combiner,wire_length_um,5.96427e+06
combiner_revb,bench_cycles_per_fragment,512
combiner_revb,bench_latency_cycles,624
combiner_revb,cell_area_um2,974679
combiner_revb,core_area_um2,5.43604e+06
combiner_revb,die_area_um2,5.80474e+06
combiner_revb,excepted_endpoints,2592
combiner_revb,exceptions,8
combiner_revb,hold_slack_ns,0.10983
combiner_revb,max_delays_ns,9.09
combiner_revb,period_ns,9.09
combiner_revb,power_mw,271.912
combiner_revb,setup_slack_ns,0.090213
combiner_revb,synth_cells,79129
combiner_revb,timed_endpoints,56614
combiner_revb,wire_length_um,6.03904e+06
