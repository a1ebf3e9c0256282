name,figure,value
rie_lane,bench_block_cycles,64
rie_lane,cell_area_um2,1.04336e+06
rie_lane,core_area_um2,1.97145e+06
rie_lane,die_area_um2,2.01976e+06
rie_lane,excepted_endpoints,0
rie_lane,exceptions,4
rie_lane,hold_slack_ns,0.013308
rie_lane,period_ns,8.474
rie_lane,power_mw,60.5057
rie_lane,setup_slack_ns,-0.401834
rie_lane,synth_cells,48333
rie_lane,timed_endpoints,37876
rie_lane,wire_length_um,3.27571e+06
