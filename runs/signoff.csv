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
pbex_revc,bench_drain_cycles,720
pbex_revc,cell_area_um2,703216
pbex_revc,core_area_um2,3.67862e+06
pbex_revc,die_area_um2,3.76467e+06
pbex_revc,edited_cells_pct,0.868454
pbex_revc,excepted_endpoints,52
pbex_revc,exceptions,12
pbex_revc,hold_slack_ns,0.052392
pbex_revc,max_delays_ns,8.1169
pbex_revc,period_ns,8.1169
pbex_revc,power_mw,39.711
pbex_revc,setup_slack_ns,0.431299
pbex_revc,synth_cells,33128
pbex_revc,timed_endpoints,32980
pbex_revc,wire_length_um,3.55583e+06
pbex_revd,bench_drain_cycles,720
pbex_revd,cell_area_um2,671132
pbex_revd,core_area_um2,3.09612e+06
pbex_revd,die_area_um2,3.1751e+06
pbex_revd,excepted_endpoints,48
pbex_revd,exceptions,12
pbex_revd,hold_slack_ns,0.054062
pbex_revd,max_delays_ns,8.1169
pbex_revd,period_ns,8.1169
pbex_revd,power_mw,38.3965
pbex_revd,setup_slack_ns,0.409786
pbex_revd,synth_cells,32816
pbex_revd,timed_endpoints,28164
pbex_revd,wire_length_um,3.47854e+06
pbex_reve,bench_drain_cycles,720
pbex_reve,cell_area_um2,671132
pbex_reve,core_area_um2,3.09612e+06
pbex_reve,die_area_um2,3.1751e+06
pbex_reve,excepted_endpoints,48
pbex_reve,exceptions,12
pbex_reve,hold_slack_ns,0.054062
pbex_reve,max_delays_ns,8.1169
pbex_reve,period_ns,8.1169
pbex_reve,power_mw,38.4041
pbex_reve,setup_slack_ns,0.03731
pbex_reve,synth_cells,32857
pbex_reve,timed_endpoints,28164
pbex_reve,wire_length_um,3.47949e+06
pbex_revf,bench_drain_cycles,720
pbex_revf,cell_area_um2,658856
pbex_revf,core_area_um2,3.09612e+06
pbex_revf,die_area_um2,3.1751e+06
pbex_revf,excepted_endpoints,52
pbex_revf,exceptions,12
pbex_revf,hold_slack_ns,0.072551
pbex_revf,max_delays_ns,7.4404
pbex_revf,period_ns,7.4404
pbex_revf,power_mw,43.8617
pbex_revf,setup_slack_ns,0.109915
pbex_revf,synth_cells,32908
pbex_revf,timed_endpoints,26648
pbex_revf,wire_length_um,3.35776e+06
