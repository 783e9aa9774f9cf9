..
   =====================================================================
   007-signoff-pass.rst  SRAM grid, bumps and the passing sign-off
   =====================================================================

====================================
Run 007: Sign-off pass
====================================

This run takes up the failures of run 006. The scan outputs got their port
buffers and the SRAMs their own clock buffers, as run 006 describes. The
drop at the SRAMs needed a denser grid and a bump plan that feeds both
rails near every macro.

Each SRAM draws about 6 mW (50.7 mW in all, against 28.2 mW elsewhere), and
sign-off takes that current at the middle of the macro's M4 supply bars. A
study of the grid with the macro currents alone and every M9 strap fed
showed that the drop inside the grid was already 3.3% on VSS. The SRAM grid
went from straps every 5.4 um to M5 every 1.08 um and M6 every 2.16 um, and
the core grid from M7 every 10.8 um and M8 every 21.6 um to 5.4 um and
10.8 um. In the same study the drop fell to 0.6% on VSS. M9 stays at 21.6 um.

The bumps of run 006 stood in three rows, with VDD on five straps and VSS on
four, so no VSS bump lay within 31 um of the two eastern SRAMs. The new plan
has four rows 34 um apart, with the outer rows over the SRAM rows, and a
bump on every pair of straps that takes VDD and VSS in turn from row to row.

The sign-off figures are given in the following table.

==========================================  ================  ================
Figure                                      Run 006           Run 007
==========================================  ================  ================
Setup slack, func, SS                       +36.8 ps          +36.1 ps
Hold slack, func, SS, TT, FF                +29.4, +18.5,     +29.6, +16.9,
                                            +10.3 ps          +7.7 ps
Setup slack, shift, SS                      +6,552 ps         +6,510 ps
Clock latency (mean, SS), skew              243 ps, 41 ps     223 ps, 17 ps
Largest clock pin slew (TT)                 76.4 ps           27.8 ps
Port skew (SS)                              30.3 ps           9.1 ps
Static drop, VDD and VSS                    2.70%, 5.85%      1.17%, 1.34%
Placed cells, cell area                     61,691, 9,510     61,031, 9,435
Utilization                                 59.9%             59.6%
SLVT share of cells                         2.9%              1.7%
Router violations, DRC                      0, 0              0, 0
==========================================  ================  ================

The flow's own extracted summary (``make timing``, no derates on the tree)
gives an insertion delay of 207 to 240 ps and a skew of 32.9 ps at SS over
the registers and the SRAM clock pins, and 121 to 143 ps with 22.6 ps at FF.
The SRAM clock pins are the latest sinks at SS.

The run ended with::

  PASS  ir           2 of 2 items passed, 1444 s
  PASS  clocks       10 of 10 items passed, 1270 s
  SIGNOFF PASS dowagiac_hdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It was made with ``--record``, which wrote runs/signoff.csv. The layout was
built again from the final sources in a second build folder, and its DEF
and netlist equal those signed off. The stock DRC markers, which sign-off
does not judge, rose from 56,616 to 81,727 with the denser grid.

Global routing still ends with 4 gcell edges one track over the adjusted
capacity, each with free tracks. The router accepts this, and detailed
routing had no violation.
