name,figure,value
daleth_bvh,bench_build512_cycles,20120
daleth_bvh,bench_rebuild64_cycles,2007
daleth_bvh,bench_refit_cycles,1056
daleth_bvh,cell_area_um2,7820.95
daleth_bvh,core_area_um2,28889.8
daleth_bvh,die_area_um2,30407.3
daleth_bvh,excepted_endpoints,106
daleth_bvh,exceptions,12
daleth_bvh,hold_slack_ns,0.011277
daleth_bvh,max_delays_ns,1
daleth_bvh,period_ns,1
daleth_bvh,power_mw,63.6831
daleth_bvh,setup_slack_ns,0.044647
daleth_bvh,synth_cells,43361
daleth_bvh,timed_endpoints,41561
daleth_bvh,wire_length_um,386073
daleth_bvh_1g1,bench_build512_cycles,20120
daleth_bvh_1g1,bench_rebuild64_cycles,2007
daleth_bvh_1g1,bench_refit_cycles,1056
daleth_bvh_1g1,cell_area_um2,7746.22
daleth_bvh_1g1,core_area_um2,28889.8
daleth_bvh_1g1,die_area_um2,30407.3
daleth_bvh_1g1,excepted_endpoints,110
daleth_bvh_1g1,exceptions,12
daleth_bvh_1g1,hold_slack_ns,0.008574
daleth_bvh_1g1,max_delays_ns,0.909
daleth_bvh_1g1,period_ns,0.909
daleth_bvh_1g1,power_mw,69.8843
daleth_bvh_1g1,setup_slack_ns,0.046113
daleth_bvh_1g1,synth_cells,43973
daleth_bvh_1g1,timed_endpoints,41575
daleth_bvh_1g1,wire_length_um,381144
daleth_bvh_1g1_lp,bench_build512_cycles,20120
daleth_bvh_1g1_lp,bench_rebuild64_cycles,2007
daleth_bvh_1g1_lp,bench_refit_cycles,1056
daleth_bvh_1g1_lp,cell_area_um2,7781.97
daleth_bvh_1g1_lp,core_area_um2,28889.8
daleth_bvh_1g1_lp,die_area_um2,30407.3
daleth_bvh_1g1_lp,excepted_endpoints,106
daleth_bvh_1g1_lp,exceptions,12
daleth_bvh_1g1_lp,hold_slack_ns,0.008672
daleth_bvh_1g1_lp,max_delays_ns,0.909
daleth_bvh_1g1_lp,period_ns,0.909
daleth_bvh_1g1_lp,power_mw,41.127
daleth_bvh_1g1_lp,setup_slack_ns,0.048183
daleth_bvh_1g1_lp,synth_cells,44366
daleth_bvh_1g1_lp,timed_endpoints,41599
daleth_bvh_1g1_lp,wire_length_um,394020
daleth_bvh_compact,bench_build512_cycles,20120
daleth_bvh_compact,bench_rebuild64_cycles,2007
daleth_bvh_compact,bench_refit_cycles,1056
daleth_bvh_compact,cell_area_um2,7684.58
daleth_bvh_compact,core_area_um2,23542.6
daleth_bvh_compact,die_area_um2,24914.3
daleth_bvh_compact,excepted_endpoints,110
daleth_bvh_compact,exceptions,12
daleth_bvh_compact,hold_slack_ns,0.009198
daleth_bvh_compact,max_delays_ns,0.909
daleth_bvh_compact,period_ns,0.909
daleth_bvh_compact,power_mw,40.6556
daleth_bvh_compact,setup_slack_ns,0.047622
daleth_bvh_compact,synth_cells,44366
daleth_bvh_compact,timed_endpoints,41601
daleth_bvh_compact,wire_length_um,388961
daleth_bvh_compact_1g2,bench_build512_cycles,20120
daleth_bvh_compact_1g2,bench_rebuild64_cycles,2007
daleth_bvh_compact_1g2,bench_refit_cycles,1056
daleth_bvh_compact_1g2,cell_area_um2,7704.57
daleth_bvh_compact_1g2,core_area_um2,23542.6
daleth_bvh_compact_1g2,die_area_um2,24914.3
daleth_bvh_compact_1g2,excepted_endpoints,141
daleth_bvh_compact_1g2,exceptions,20
daleth_bvh_compact_1g2,hold_slack_ns,0.008953
daleth_bvh_compact_1g2,max_delays_ns,1.792
daleth_bvh_compact_1g2,period_ns,0.833
daleth_bvh_compact_1g2,power_mw,44.2196
daleth_bvh_compact_1g2,setup_slack_ns,0.033341
daleth_bvh_compact_1g2,synth_cells,44916
daleth_bvh_compact_1g2,timed_endpoints,41601
daleth_bvh_compact_1g2,wire_length_um,377228
daleth_bvh_large,bench_build1024_cycles,42318
daleth_bvh_large,bench_rebuild64_cycles,2021
daleth_bvh_large,bench_refit_cycles,2086
daleth_bvh_large,cell_area_um2,8793.97
daleth_bvh_large,core_area_um2,40157.3
daleth_bvh_large,die_area_um2,41943
daleth_bvh_large,excepted_endpoints,812
daleth_bvh_large,exceptions,54
daleth_bvh_large,hold_slack_ns,0.009302
daleth_bvh_large,max_delays_ns,1.792
daleth_bvh_large,period_ns,0.833
daleth_bvh_large,power_mw,62.4934
daleth_bvh_large,setup_slack_ns,0.046027
daleth_bvh_large,synth_cells,50994
daleth_bvh_large,timed_endpoints,48531
daleth_bvh_large,wire_length_um,462014
