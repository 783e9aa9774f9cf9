..
   =====================================================================
   040-metal-eco.rst  Metal-only ECO stage on the 1.0 GHz layout
   =====================================================================

=============================================
Run 040: Metal-only ECO with two spare cells
=============================================

The metal-only ECO stage (eco/metal.tcl, eco/README.rst section 4) rewires
spare cells in a routed database and routes only the nets it changes, with
no placement step and no change to fill. Run 040 ran it on a copy of the
1.0 GHz level's signed-off database (run 033, DEF digest 1bb54d36) with the
edit list eco/metal_demo.txt, as flow variant ``metal_demo``, on 4 threads.
``make metal-demo metal-stage-bad metal-equiv`` took about 1 min 20 s from
an empty folder, ``make metal-equiv-bad`` 19 min 24 s, and the sign-off of
the result (``make metal-signoff``, signoff/dowagiac_hdr_metal_demo.toml)
22 min 45 s, and again 22 min 36 s with ``--record``.

The edit list puts the two INVx2 inverters of spare cluster 08 in series
between the driver of net ``_044881_`` (``_084852_/Y``, INVx1) and one of
its two loads (``_084854_/A2``, AO21x1), so the function is unchanged. The
net was chosen among the driver and load pairs within 6 um of a cluster
for its setup and hold slack at that pin, both over 200 ps at SS in a
timing run on the start database whose script is not kept. Both cells lie
1.5 to 2.2 um from the cluster.

The stage's log gives the counts::

   ECO metal edits: 9 lines, 2 spares taken, 2 nets added, 4 nets changed, 0 emptied nets removed
   ECO metal route: 4 nets to route, 0 named by reroute lines
   ECO metal router: 0 violations, 0 of 4 nets without wires
   ECO metal antennas: 0 nets

The four nets are ``_044881_``, the tie net ``spare_c08_hi`` and the two
new nets. The router did not stop on DRT-1231.

The sign-off command judged the result with the block's limits and a
``[frozen]`` entry that holds ports, pins, pin order, outline, logic, base
layers and clock tree to the start's DEF. Its first full run ended in
``SIGNOFF FAIL`` on the record check alone, because runs/signoff.csv had no
row for the new configuration, and the run with ``--record`` wrote it
and passed::

   PASS  frozen       7 of 7 items passed, 440 s
   PASS  lvs          7 of 7 items passed, 596 s
   PASS  routing      6 of 6 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1138 s
   SIGNOFF PASS dowagiac_hdr_metal_demo: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures and the main results are given in
the following table.

=======================================  ================  ================
Figure                                   Start (run 033)   Run 040
=======================================  ================  ================
Setup slack, func, SS (sign-off)         +37.6 ps          +37.6 ps
Hold slack, FF (sign-off)                +13.0 ps          +13.0 ps
Final report, worst setup, hold          +30.30, +13.38    +30.30, +13.38
Router violations                        0                 0
Cells added, removed (renamed spares)                      2, 2
Cells moved, resized                                       0, 0
Nets rerouted                                              4
Frozen items (ports to clock tree)                         7 of 7 passed
Power at TT                              79.1 mW           79.1 mW
Equivalence of the netlist with rtl/                       proved (exit 0)
=======================================  ================  ================

The bad edit lists stopped the stage as required::

   Expected failure: [ERROR ECO-0017] .../take_functional.txt line 1: _084852_ does not match the spare name rule (spare_c*), so it is not a spare cell.
   Expected failure: [ERROR ECO-0022] Net _044881_ has 2 loads and no driver after _084852_/Y left it.
   Expected failure: [ERROR ECO-0021] .../driven_output.txt line 2: output metal_bad_c08_inv_0/Y would join _044881_, which _084852_/Y drives already.

Of the two bad netlists of ``metal-equiv-bad``, the inverted port
``m_axis_tvalid`` ends with a difference (exit 1). The netlist with
``_084854_/A2`` fed from the first inverter alone ends with no answer
(exit 2) after about 13 minutes, which fails the check as any undecided
proof does, but the checker found no trace that reaches a port.

The demonstration shows the stage on one small change only. A change with
long new nets may need antenna repair, which the stage cannot do without a
new cell, and DRT-1231 on a neighbouring net was not met here. The taken
spares are no longer dont_touch after the stage.
