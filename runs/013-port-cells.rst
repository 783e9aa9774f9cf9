..
   =====================================================================
   013-port-cells.rst  Single cell of every port net beside its pin
   =====================================================================

=========================================
Run 013: Every port's own cell at its pin
=========================================

Run 011 moved a port's buffer to its pin only where the port net held a
buffer. ``sync_in[13]`` and ``sync_in[15]`` drive an inverter that synthesis
left at their registers' inputs, and they got no port buffer, so the move
skipped them. After the clock tree, repair put a buffer on each of them about
100 um from the pin, which set the worst slew of two abutted instances
(96.3 ps at SS) and the worst driven model difference (3.22 ps at SS, the
hold constraint of ``sync_in[13]``). flow/port_place.tcl now moves the one
cell of any port net that holds a single cell, buffer or not, so 283 cells
move where 274 did.

The layout was built from commit f0a354a with ``make final`` (4 minutes) and
judged by the sign-off command with ``--only slack,electrical,clocks,parasitics``
and ``--only power,ir``, by the own checks, by the view checks and by
``make worst-paths``. The other sign-off checks run on this layout in the
release run. The figures are given in the following table, with run 011 for comparison.

==========================================  ===================  ===================
Figure                                      Run 011              Run 013
==========================================  ===================  ===================
First cell to pin, worst, sync_in           104.0 um             9.4 um
First cell to pin, worst, sync_out          43.4 um              23.5 um
Abutted sync chain, worst slew at SS        96.3 of 288.5 ps     38.9 of 319.7 ps
Abutted sync chain, setup SS, hold FF       +371.2, +131.0 ps    +310.2, +147.5 ps
Models, no driver, SS TT FF                 0.93, 0.60, 0.52 ps  1.06, 0.51, 0.49 ps
Models, BUFx4 driver, SS TT FF              3.22, 3.58, 2.70 ps  2.35, 1.48, 1.52 ps
Hand-off SDC against source, SS TT FF       1.65, 0.30, 0.28 ps  0.52, 0.42, 0.33 ps
Setup slack, func, SS TT FF                 +36.2, +192, +273    +43.8, +230, +296
Hold slack, SS TT FF                        +17.5, +12.8, +8.2   +34.5, +20.1, +10.2
Setup slack, shift, SS                      +6,486 ps            +6,550 ps
Clock insertion and skew at SS, own check   247.3, 26.8 ps       262.6, 28.6 ps
Sign-off mean clock arrival, SS             226.4 ps             238.4 ps
SLVT share                                  1.7%                 2.8%
Cells                                       60,852               61,607
Utilization                                 59.5%                59.9%
Power at TT                                 78.6 mW              79.1 mW
IR drop, VDD and VSS                        1.17%, 1.34%         1.17%, 1.34%
Gcells above 90% after global routing       2,770                2,760
==========================================  ===================  ===================

Every slack rose, and the worst setup path at SS is again inside the merge
(``u_merge.blend_high_4`` into ``u_merge.sum_high_5``, +43.8 ps). The worst
hold path at FF goes into a write data input of a luma SRAM (+10.2 ps). The
clock tree is about 15 ps longer at every corner, the layout holds 755
cells more, and the port budgets follow the new mean arrival. The cause of
the longer tree was not traced. The congestion map of this run is
runs/013-congestion.png, and runs/013-worst-paths.rst lists its worst
paths by class.
