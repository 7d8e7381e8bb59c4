name,figure,value
pbex,bench_drain_cycles,720
pbex,cell_area_um2,698199
pbex,core_area_um2,3.67862e+06
pbex,die_area_um2,3.76467e+06
pbex,excepted_endpoints,50
pbex,exceptions,12
pbex,hold_slack_ns,0.038862
pbex,max_delays_ns,8.1169
pbex,period_ns,8.1169
pbex,power_mw,39.6424
pbex,setup_slack_ns,0.431292
pbex,synth_cells,33110
pbex,timed_endpoints,32973
pbex,wire_length_um,3.52551e+06
pbex_revb,bench_drain_cycles,720
pbex_revb,cell_area_um2,699965
pbex_revb,core_area_um2,3.67862e+06
pbex_revb,die_area_um2,3.76467e+06
pbex_revb,edited_cells_pct,1.15058
pbex_revb,excepted_endpoints,50
pbex_revb,exceptions,12
pbex_revb,hold_slack_ns,0.018862
pbex_revb,max_delays_ns,8.1169
pbex_revb,period_ns,8.1169
pbex_revb,power_mw,39.6824
pbex_revb,setup_slack_ns,0.431299
pbex_revb,synth_cells,33110
pbex_revb,timed_endpoints,32973
pbex_revb,wire_length_um,3.51112e+06
