name,figure,value
dowagiac_hdr,bench_block_cycles,439
dowagiac_hdr,cell_area_um2,9436.21
dowagiac_hdr,core_area_um2,27820.7
dowagiac_hdr,die_area_um2,29296.2
dowagiac_hdr,excepted_endpoints,0
dowagiac_hdr,exceptions,2
dowagiac_hdr,hold_slack_ns,0.011934
dowagiac_hdr,period_ns,1
dowagiac_hdr,power_mw,78.6232
dowagiac_hdr,setup_slack_ns,0.044048
dowagiac_hdr,synth_cells,50583
dowagiac_hdr,timed_endpoints,51226
dowagiac_hdr,wire_length_um,443604
