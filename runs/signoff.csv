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
