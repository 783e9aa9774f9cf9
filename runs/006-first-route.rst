..
   =====================================================================
   006-first-route.rst  First routed layout and full sign-off
   =====================================================================

====================================
Run 006: First routed layout
====================================

The layout of run 005 was routed globally and in detail on M2 to M7,
filled and streamed to GDS. Global routing left 4 gcell edges over the
adjusted capacity, each with free tracks, and detailed routing ended with no
violation. Each stage took under a minute on 8 threads, and the whole
sign-off took 26 minutes.

The sign-off figures are given in the following table.

==========================================  ======================
Figure                                      Value
==========================================  ======================
Setup slack, func, SS                       +36.8 ps
Hold slack, func, SS, TT, FF                +29.4, +18.5, +10.3 ps
Setup slack, shift, SS                      +6,552 ps
Clock latency (mean, SS), skew              243 ps, 41 ps
Port skew (SS)                              30.3 ps of 50
Placed cells, cell area                     61,691, 9,510 um2
Utilization                                 59.9%
Router violations, DRC                      0, 0
Power (func, TT)                            78.9 mW, 50.7 mW in macros
==========================================  ======================

Four checks failed::

  FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[12], ...
  FAIL  ir           fail drop/VSS: 5.8546 % (at most 3), 41 mV at u_search.u_luma_next_bank0.u_macro
  FAIL  clocks       fail slew/func/TT: 76.413 ps (at most 60), u_search.u_luma_next_bank0.write_data_q[16]$_DFF_P_/CLK
  ERROR record       runs/signoff.csv has no row for dowagiac_hdr

* Port buffering runs before the scan chains are stitched, so the last flop
  of each chain drove its ``scan_out`` port directly, and repair buffered
  only 10 of the 16. The stitch script now ends each chain in a BUFx4 at its
  port, kept from later repair.
* Each SRAM clock pin had been joined to the nearest leaf net of the tree.
  The bank0 SRAMs in the north corners face the channel between the luma
  banks, 38 um from the nearest leaf driver, and that wire and the pin slowed
  the leaf's edge to 76 ps at 11 flops. Each SRAM now gets a BUFx12 of its
  own beside its clock pin, driven from the net above the nearest leaf.
* The drop is worst at the SRAMs, which draw about 6 mW each through their
  M4 bars. Run 007 gives the grid and bump changes.
* The record is written with ``--record`` once the figures are settled.

The first timing summary of the flow read the extraction without annotating
it, and showed input hold at SS failing by 21 ps. A 30 ps input hold margin
was tried in the layout constraints on that basis and then dropped: with
the SPEF read, the input paths of this layout met hold by 29.9 ps at SS and
9.5 ps at FF, close to sign-off's figures.
