..
   =====================================================================
   010-sync-place.rst  Sync registers beside their pins
   =====================================================================

====================================
Run 010: Sync registers at the pins
====================================

Run 009 compared the Liberty models with the flat extracted timing with the
specification's BUFx4 driver on every input, on both sides, and the SS model
missed the limit on one port::

  Worst difference at SS: 10.57 ps (sync_in[5] setup constraint, flat 17.32 ps, model 27.89 ps)
  Model SS: FAIL, worst difference 10.57 ps over 10 ps

The twenty worst differences were all on ``sync_in``. Placement had put the
``sync_q`` registers anywhere between the west and east edges, because each
joins a west pin to an east pin, and ``sync_q[5]`` stood 179 um from its pin.
The model takes that input wire as a lumped pin capacitance, which loads the
driver harder than the shielded RC wire of the flat block.

flow/sync_place.tcl now moves every ``sync_q`` register beside its
``sync_in`` pin after global placement, before the scan chains are stitched,
and detailed placement legalizes them there. The long wire to ``sync_out``
then lies inside the register's clock-to-output arc, which the model holds
exactly. The layout was rebuilt from placement on at commit 47e8898.

The results are given in the following table.

===============================================  ================  ================
Figure                                           Run 008           Run 010
===============================================  ================  ================
Model against flat, BUFx4 driver, SS             10.57 ps          8.30 ps
Model against flat, no driver, SS, TT, FF        0.51, 0.36,       0.51, 0.38,
                                                 0.36 ps           0.34 ps
Setup slack, func, SS                            +36.1 ps          +44.0 ps
Hold slack, func, SS, TT, FF                     +29.6, +16.9,     +33.2, +19.1,
                                                 +7.7 ps           +11.9 ps
Setup slack, shift, SS                           +6,510 ps         +6,556 ps
Clock insertion and skew at SS (own check)       240.9, 23.0 ps    243.3, 24.2 ps
Static drop, VDD and VSS                         1.17%, 1.34%      1.17%, 1.34%
Placed cells, SLVT share                         61,031, 1.7%      60,887, 2.9%
Wire length                                      432,929 um        443,604 um
Power at TT                                      78.8 mW           78.6 mW
===============================================  ================  ================

The first sign-off of this layout failed only the record check, because the
wire length grew by 2.5% against the recorded figure (2% allowed), as the
sync wires now cross the block on their output side::

  FAIL  record  fail wire_length_um: 4.436e+05, recorded as 4.3293e+05 (within 8.66e+03)

The run was repeated with ``--record`` from a clean clone, which renewed
runs/signoff.csv.
