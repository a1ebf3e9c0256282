name,figure,value
rie_lane,bench_block_cycles,64
rie_lane,cell_area_um2,1.01732e+06
rie_lane,core_area_um2,1.91721e+06
rie_lane,die_area_um2,1.96485e+06
rie_lane,excepted_endpoints,0
rie_lane,exceptions,4
rie_lane,hold_slack_ns,0.028662
rie_lane,period_ns,8.474
rie_lane,power_mw,62.5245
rie_lane,setup_slack_ns,-0.524537
rie_lane,synth_cells,48333
rie_lane,timed_endpoints,33828
rie_lane,wire_length_um,2.91418e+06
