..
   =====================================================================
   003-ci-placement.rst  First placed timing and floorplan checks
   =====================================================================

====================================
Run 003: Placement of the trial netlist
====================================

The CI flow ran from synthesis to detailed placement at commit 6c5bbd6 with
8 threads. The outline is derived from the netlist at 56% starting
utilization: the die is 197.64 x 148.23 um (4:3), 29,296 um2.

Three faults of the first pass were fixed before this run.

* The floorplan step repaired timing before the list of cells to avoid was
  applied, so about 5,400 of the small ``xp`` cells came in and most flops
  moved to RVT. The outline hook now applies the list first.
* The north SRAMs stood 0.04 um outside the core. Macro positions are snapped
  onto the site and row grid.
* M6 and M8 both run horizontally, so no via joined them and the SRAMs had no
  path to the M9 pins. M7 straps at a 10.8 um pitch join them.

The results are given in the following table (SS, func mode, placement
parasitics, ideal clocks, 5% derate, 30 ps setup uncertainty).

==================================  ===============================
Figure                              Value
==================================  ===============================
WNS, TNS                            0, 0 ps (worst slack +19.4 ps)
Standard cells, taps                54,514, 4,148
Cell area, macro area, core         8,836.5, 7,022.4, 27,820.7 um2
Utilization, cells and macros       57.0%
SLVT share of cells                 3.3%
Scan flops, chains                  12,389 in 16 chains of 774 or 775
Worst slew at a scan enable pin     150.3 ps (742 tree buffers)
==================================  ===============================

The worst paths are the SAD engine's row sums, the merge's upper partial
sum and the window bank address registers::

  u_search.gen_engine[1].u_engine.difference[129] -> ...row_sum[31]   19.4
  u_merge.blend_high_4[4] -> u_merge.sum_high_5[31]                   31.2
  u_search.gen_engine[0].fetch_ahead[0] -> ...bank0.address_q[7]      33.8

Global placement honours neither the hard keep-outs round the macros nor the
soft channel blockages, so 311 cells lay on halos before legalization and 90
cells (84 inverters, 6 scan flops) stay in the soft channel between the luma
banks. Timing was judged with ideal clocks. Shift-mode hold was not repaired
in this run, because the flow constraints hold ``scan_en`` at 0.

The layout picture of this run is doc/images/placed.png, made by
flow/picture.tcl.
