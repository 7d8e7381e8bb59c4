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
