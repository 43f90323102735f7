name,figure,value
combiner,bench_cycles_per_fragment,512
combiner,bench_latency_cycles,624
combiner,cell_area_um2,968999
combiner,core_area_um2,4.65802e+06
combiner,die_area_um2,4.98756e+06
combiner,excepted_endpoints,2634
combiner,exceptions,8
combiner,hold_slack_ns,0.042683
combiner,max_delays_ns,9.09
combiner,period_ns,9.09
combiner,power_mw,258.399
combiner,setup_slack_ns,0.412549
combiner,synth_cells,76158
combiner,timed_endpoints,56916
combiner,wire_length_um,4.45274e+06
combiner_base,bench_cycles_per_fragment,512
combiner_base,bench_latency_cycles,624
combiner_base,cell_area_um2,972523
combiner_base,core_area_um2,4.65802e+06
combiner_base,die_area_um2,4.98756e+06
combiner_base,excepted_endpoints,2612
combiner_base,exceptions,8
combiner_base,hold_slack_ns,0.107085
combiner_base,max_delays_ns,9.09
combiner_base,period_ns,9.09
combiner_base,power_mw,261.553
combiner_base,setup_slack_ns,0.206477
combiner_base,synth_cells,76483
combiner_base,timed_endpoints,56850
combiner_base,wire_length_um,4.53495e+06
combiner_revb,bench_cycles_per_fragment,512
combiner_revb,bench_latency_cycles,624
combiner_revb,cell_area_um2,957357
combiner_revb,core_area_um2,4.46746e+06
combiner_revb,die_area_um2,4.78807e+06
combiner_revb,excepted_endpoints,2634
combiner_revb,exceptions,8
combiner_revb,hold_slack_ns,0.11008
combiner_revb,max_delays_ns,9.09
combiner_revb,period_ns,9.09
combiner_revb,power_mw,259.582
combiner_revb,setup_slack_ns,0.124393
combiner_revb,synth_cells,76158
combiner_revb,timed_endpoints,56916
combiner_revb,wire_length_um,4.3413e+06
combiner_revb_base,bench_cycles_per_fragment,512
combiner_revb_base,bench_latency_cycles,624
combiner_revb_base,cell_area_um2,968110
combiner_revb_base,core_area_um2,4.46746e+06
combiner_revb_base,die_area_um2,4.78807e+06
combiner_revb_base,excepted_endpoints,2612
combiner_revb_base,exceptions,8
combiner_revb_base,hold_slack_ns,0.10731
combiner_revb_base,max_delays_ns,9.09
combiner_revb_base,period_ns,9.09
combiner_revb_base,power_mw,260.359
combiner_revb_base,setup_slack_ns,0.200274
combiner_revb_base,synth_cells,76483
combiner_revb_base,timed_endpoints,56850
combiner_revb_base,wire_length_um,4.43998e+06
