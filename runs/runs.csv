run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-23,6c5bbd6,synthesis,3,0,,,,,50591,first synthesis at SAD_ENGINES 2 (synthesis estimate)
002,2026-12-23,6c5bbd6,synthesis,1,0,,,,,65698,trial synthesis at SAD_ENGINES 3 (synthesis estimate)
003,2026-12-23,6c5bbd6,detailed placement,19.4,0,,,,8836.5,54514,CI flow: SS func with placement parasitics and ideal clocks
004,2026-12-23,cbc9d9c,bench,,,,,,,,sign-off lock design bench coverage mutants: 26 of 30 and 18 of 20 mutants; lines 98.6% branches 97.2%; block_cycles 439
