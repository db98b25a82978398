name,figure,value
korcula,bench_latency_cycles,22
korcula,bench_symbol_cycles,10
korcula,cell_area_um2,757258
korcula,core_area_um2,2.71894e+06
korcula,die_area_um2,5.8081e+06
korcula,excepted_endpoints,1760
korcula,exceptions,20
korcula,hold_slack_ns,0.087601
korcula,max_delays_ns,8.695
korcula,period_ns,8.695
korcula,power_mw,62.4563
korcula,setup_slack_ns,0.969076
korcula,synth_cells,31310
korcula,timed_endpoints,87584
korcula,wire_length_um,2.04863e+06
