..
   =====================================================================
   011-port-buffers.rst  Port buffers beside their pins
   =====================================================================

==================================
Run 011: Port buffers beside pins
==================================

Two abutted instances of the run 010 layout failed the slew limit of the
sync chain at SS. Timed with the run 010 models (``make views-abutment``),
the west instance's ``sync_out[38]`` drove the east instance's
``sync_in[38]`` at 289.7 ps, against the 265.0 ps that the model allows::

  Abutment SS: FAIL, setup +353.8 ps, hold +291.2 ps, slew u_east/sync_in[38] 289.7 of 265.0 ps

The cause was the placement of the port buffers. The flow inserts a buffer
on every port before global placement, which then places it near the middle
of its loads. The sync registers move to their pins after global placement
(run 010), but their port buffers stayed where the placer had put them, up to
190 um from the pins. Each pin therefore carried a long wire, up to 20 fF on
a ``sync_in`` pin and 40 fF on a ``sync_out`` pin, which the Liberty models
lump into the pin. flow/port_place.tcl now moves every input and output
buffer of a port, other than the clock and scan ports, to the row of its pin
against the edge, before the chains are stitched, and detailed placement
legalizes it. The first attempt placed all buffers on the south edge,
because a pin's location lies inside the die and matched no edge exactly,
so the edge is now the one nearest to the pin.

The layout was built from commit 856e9b5 with ``make final`` (2 minutes 25
seconds from placement) and judged by the sign-off command with
``--only slack,electrical,clocks,parasitics`` and ``--only power,ir``, by the
own checks and by the view checks. The other sign-off checks ran on this
layout only in the release run. The figures are given in the following
table.

==========================================  ===================  ===================
Figure                                      Run 010              Run 011
==========================================  ===================  ===================
Port buffer to pin, median, sync_in         88.9 um              4.2 um
Port buffer to pin, median, sync_out        88.1 um              4.9 um
Port buffer to pin, median, s_axis_tdata    58.8 um              3.9 um
Abutted sync chain, slew at SS              289.7 of 265.0 ps    96.3 of 288.5 ps
Abutted sync chain, setup SS, hold FF       +353.8, +132.8 ps    +371.2, +131.0 ps
Models, no driver, SS TT FF                 0.51, 0.38, 0.34 ps  0.93, 0.60, 0.52 ps
Models, BUFx4 driver, SS TT FF              8.30, 6.21, 4.49 ps  3.22, 3.58, 2.70 ps
Setup slack, func, SS TT FF                 +44.0, +233, +298    +36.2, +192, +273
Hold slack, SS TT FF                        +33.2, +19.1, +11.9  +17.5, +12.8, +8.2
Clock insertion and skew at SS, own check   243.3, 24.2 ps       247.3, 26.8 ps
SLVT share                                  2.9%                 1.7%
Cells                                       60,887               60,852
Power at TT                                 78.6 mW              78.6 mW
IR drop, VDD and VSS                        1.17%, 1.34%         1.17%, 1.34%
Gcells above 90% after global routing       3,030                2,770
==========================================  ===================  ===================

Slack fell at every corner but stays positive. The worst setup path at SS is
now a port path, ``m_axis_tready`` through eleven cells of the merge's ready
logic into ``u_merge.beat_count[4]`` (+36.2 ps), because its input buffer
now stands at the south edge and the whole path lies behind it. The worst
hold path at FF goes into the address input of a luma SRAM (+8.2 ps), which
lost its two hold buffers in this layout. Specification section 7.1 derives
the hold margin that this leaves, and runs/011-worst-paths.rst lists the
worst paths by class. One ``sync_in`` net (bit 13) gained a repair buffer
104 um from its pin after the clock tree, which sets the worst slew of the
abutted chain and the worst driven model difference. The congestion map of
this run is runs/011-congestion.png.
