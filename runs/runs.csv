run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
001,2026-12-23,6c5bbd6,synthesis,3,0,,,,,50591,first synthesis at SAD_ENGINES 2 (synthesis estimate)
002,2026-12-23,6c5bbd6,synthesis,1,0,,,,,65698,trial synthesis at SAD_ENGINES 3 (synthesis estimate)
003,2026-12-23,6c5bbd6,detailed placement,19.4,0,,,,8836.5,54514,CI flow: SS func with placement parasitics and ideal clocks
