name,figure,value
korcula,bench_bist_from_ns,216757
korcula,bench_bist_to_ns,248957
korcula,bench_latency_cycles,22
korcula,bench_peak_from_ns,111646
korcula,bench_peak_to_ns,884723
korcula,bench_symbol_cycles,10
korcula,cell_area_um2,770877
korcula,core_area_um2,2.01262e+06
korcula,die_area_um2,4.7524e+06
korcula,excepted_endpoints,2288
korcula,exceptions,20
korcula,hold_slack_ns,0.074907
korcula,max_delays_ns,8.695
korcula,period_ns,8.695
korcula,power_mw,52.9901
korcula,setup_slack_ns,0.882984
korcula,synth_cells,31536
korcula,timed_endpoints,88192
korcula,wire_length_um,2.21566e+06
