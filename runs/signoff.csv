name,figure,value
dowagiac_hdr,bench_block_cycles,439
dowagiac_hdr,cell_area_um2,8229.62
dowagiac_hdr,core_area_um2,27820.7
dowagiac_hdr,die_area_um2,29296.2
dowagiac_hdr,excepted_endpoints,0
dowagiac_hdr,exceptions,2
dowagiac_hdr,hold_slack_ns,0.008551
dowagiac_hdr,period_ns,1
dowagiac_hdr,power_mw,70.9792
dowagiac_hdr,setup_slack_ns,0.040484
dowagiac_hdr,synth_cells,39156
dowagiac_hdr,timed_endpoints,52728
dowagiac_hdr,wire_length_um,400932
dowagiac_hdr_1100,bench_block_cycles,439
dowagiac_hdr_1100,cell_area_um2,8263.93
dowagiac_hdr_1100,core_area_um2,27820.7
dowagiac_hdr_1100,die_area_um2,29296.2
dowagiac_hdr_1100,excepted_endpoints,0
dowagiac_hdr_1100,exceptions,2
dowagiac_hdr_1100,hold_slack_ns,0.009255
dowagiac_hdr_1100,period_ns,0.909
dowagiac_hdr_1100,power_mw,77.7328
dowagiac_hdr_1100,setup_slack_ns,0.038531
dowagiac_hdr_1100,synth_cells,40483
dowagiac_hdr_1100,timed_endpoints,52728
dowagiac_hdr_1100,wire_length_um,392962
dowagiac_hdr_1100_eco2,bench_block_cycles,439
dowagiac_hdr_1100_eco2,cell_area_um2,8263.93
dowagiac_hdr_1100_eco2,core_area_um2,27820.7
dowagiac_hdr_1100_eco2,die_area_um2,29296.2
dowagiac_hdr_1100_eco2,excepted_endpoints,0
dowagiac_hdr_1100_eco2,exceptions,2
dowagiac_hdr_1100_eco2,hold_slack_ns,0.009251
dowagiac_hdr_1100_eco2,period_ns,0.909
dowagiac_hdr_1100_eco2,power_mw,77.7344
dowagiac_hdr_1100_eco2,setup_slack_ns,0.038569
dowagiac_hdr_1100_eco2,synth_cells,40527
dowagiac_hdr_1100_eco2,timed_endpoints,52744
dowagiac_hdr_1100_eco2,wire_length_um,393901
dowagiac_hdr_eco2,bench_block_cycles,439
dowagiac_hdr_eco2,cell_area_um2,8229.62
dowagiac_hdr_eco2,core_area_um2,27820.7
dowagiac_hdr_eco2,die_area_um2,29296.2
dowagiac_hdr_eco2,excepted_endpoints,0
dowagiac_hdr_eco2,exceptions,2
dowagiac_hdr_eco2,hold_slack_ns,0.008551
dowagiac_hdr_eco2,period_ns,1
dowagiac_hdr_eco2,power_mw,70.9803
dowagiac_hdr_eco2,setup_slack_ns,0.040404
dowagiac_hdr_eco2,synth_cells,39177
dowagiac_hdr_eco2,timed_endpoints,52744
dowagiac_hdr_eco2,wire_length_um,401822
