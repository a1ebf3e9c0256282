name,figure,value
rie_lane,bench_block_cycles,64
rie_lane,cell_area_um2,980250
rie_lane,core_area_um2,1.89631e+06
rie_lane,die_area_um2,1.94369e+06
rie_lane,excepted_endpoints,0
rie_lane,exceptions,4
rie_lane,hold_slack_ns,0.036169
rie_lane,period_ns,8.474
rie_lane,power_mw,63.1776
rie_lane,setup_slack_ns,0.044714
rie_lane,synth_cells,47077
rie_lane,timed_endpoints,33840
rie_lane,wire_length_um,2.85869e+06
rie_top,bench_block_cycles,66
rie_top,cell_area_um2,1.07286e+06
rie_top,core_area_um2,2.41215e+07
rie_top,die_area_um2,2.42935e+07
rie_top,excepted_endpoints,4864
rie_top,exceptions,20
rie_top,hold_slack_ns,0.031001
rie_top,max_delays_ns,28.474
rie_top,period_ns,8.474
rie_top,power_mw,299.421
rie_top,setup_slack_ns,0.804797
rie_top,synth_cells,37904
rie_top,timed_endpoints,34910
rie_top,wire_length_um,5.79802e+06
