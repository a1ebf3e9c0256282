name,figure,value
rie_lane,bench_block_cycles,64
rie_lane,cell_area_um2,1.04157e+06
rie_lane,core_area_um2,1.97145e+06
rie_lane,die_area_um2,2.01976e+06
rie_lane,excepted_endpoints,0
rie_lane,exceptions,4
rie_lane,hold_slack_ns,0.013846
rie_lane,period_ns,8.474
rie_lane,power_mw,60.4754
rie_lane,setup_slack_ns,-0.634601
rie_lane,synth_cells,48333
rie_lane,timed_endpoints,37876
rie_lane,wire_length_um,3.27491e+06
