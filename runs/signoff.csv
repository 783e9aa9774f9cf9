name,figure,value
dowagiac_hdr,bench_block_cycles,439
dowagiac_hdr,cell_area_um2,9516.83
dowagiac_hdr,core_area_um2,27820.7
dowagiac_hdr,die_area_um2,29296.2
dowagiac_hdr,excepted_endpoints,0
dowagiac_hdr,exceptions,2
dowagiac_hdr,hold_slack_ns,0.010203
dowagiac_hdr,period_ns,1
dowagiac_hdr,power_mw,79.1063
dowagiac_hdr,setup_slack_ns,0.043762
dowagiac_hdr,synth_cells,50583
dowagiac_hdr,timed_endpoints,51226
dowagiac_hdr,wire_length_um,440076
dowagiac_hdr_1100,bench_block_cycles,439
dowagiac_hdr_1100,cell_area_um2,9495.63
dowagiac_hdr_1100,core_area_um2,27820.7
dowagiac_hdr_1100,die_area_um2,29296.2
dowagiac_hdr_1100,excepted_endpoints,0
dowagiac_hdr_1100,exceptions,2
dowagiac_hdr_1100,hold_slack_ns,0.011516
dowagiac_hdr_1100,period_ns,0.909
dowagiac_hdr_1100,power_mw,86.6713
dowagiac_hdr_1100,setup_slack_ns,0.062435
dowagiac_hdr_1100,synth_cells,50284
dowagiac_hdr_1100,timed_endpoints,51618
dowagiac_hdr_1100,wire_length_um,435553
dowagiac_hdr_eco1,bench_block_cycles,439
dowagiac_hdr_eco1,cell_area_um2,9591.72
dowagiac_hdr_eco1,core_area_um2,27820.7
dowagiac_hdr_eco1,die_area_um2,29296.2
dowagiac_hdr_eco1,excepted_endpoints,0
dowagiac_hdr_eco1,exceptions,2
dowagiac_hdr_eco1,hold_slack_ns,0.010203
dowagiac_hdr_eco1,period_ns,1
dowagiac_hdr_eco1,power_mw,79.2872
dowagiac_hdr_eco1,setup_slack_ns,0.043889
dowagiac_hdr_eco1,synth_cells,50980
dowagiac_hdr_eco1,timed_endpoints,51618
dowagiac_hdr_eco1,wire_length_um,447129
