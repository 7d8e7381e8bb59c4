name,figure,value
pbex,bench_drain_cycles,720
pbex,cell_area_um2,684660
pbex,core_area_um2,3.67862e+06
pbex,die_area_um2,3.76467e+06
pbex,excepted_endpoints,50
pbex,exceptions,12
pbex,hold_slack_ns,0.061682
pbex,max_delays_ns,8.1169
pbex,period_ns,8.1169
pbex,power_mw,38.6968
pbex,setup_slack_ns,0.44529
pbex,synth_cells,33110
pbex,timed_endpoints,32973
pbex,wire_length_um,3.04829e+06
pbex_revb,bench_drain_cycles,720
pbex_revb,cell_area_um2,686072
pbex_revb,core_area_um2,3.67862e+06
pbex_revb,die_area_um2,3.76467e+06
pbex_revb,edited_cells_pct,0.875376
pbex_revb,excepted_endpoints,50
pbex_revb,exceptions,12
pbex_revb,hold_slack_ns,0.032757
pbex_revb,max_delays_ns,8.1169
pbex_revb,period_ns,8.1169
pbex_revb,power_mw,38.7388
pbex_revb,setup_slack_ns,0.445381
pbex_revb,synth_cells,33110
pbex_revb,timed_endpoints,32973
pbex_revb,wire_length_um,3.04428e+06
