..
   =====================================================================
   017-eco1-layout.rst  ECO 1 layout on the routed release 1.0 database
   =====================================================================

======================================
Runs 016 and 017: ECO 1 layout
======================================

ECO 1 (specification section 11) was made by ``make eco1`` on the routed
database of release 1.0, rebuilt first by ``make final`` with the DEF digest
of runs 013 to 015 (dd03c4d0...). The patched RTL synthesized to 50,988 cells
and 12,484 registers (release 1.0: 50,591 and 12,386). eco/eco1/cone_edits.py
found 98 added registers and 24 changed ones (``u_merge.long_1`` and
``short_1``, whose next state reads the new level registers), and 437 gates
in their fan-in cones. The cones stop at 15 register groups of the
demultiplexer, interpolator and merge and read no port.

The parameters window was first written with the demultiplexer's ``pop``
and ``skip_beat``, which pulled the whole ready logic of the motion search
into the cone (805 gates, 375 sources, most of them in ``u_search``). Since
a TDEST 6 beat is never passed on and never waits, its pop is its valid,
and the window was written again from ``head_valid``, ``in_tile``,
``dropping`` and ``header_valid`` before any layout run. The cones then held
the 437 gates above.

Run 016
-------

The first layout run moved four release 1.0 cells by one to five sites,
although every release 1.0 cell was locked around detailed placement and
marked do-not-touch for repair. The moves came in setup repair, which
shifts neighbours to make room for its buffers. The script now checks the
place of every release 1.0 cell after each step::

  ECO frozen after repair_design: 0 release 1.0 cells moved
  ECO frozen after setup repair: 4 release 1.0 cells moved
    _056527_ 96174 49140 -> 96120 49140
    _090620_ 99738 49950 -> 99792 49950
    u_merge.stage_frame_last\[3\]$_SDFF_PP0_ 96498 49140 -> 96444 49140
    rebuffer643 105570 59940 -> 105840 59940

The release 1.0 cells now stay locked from the start of repair until the new
cells are legal.

Run 017
-------

With the locks held through repair, no release 1.0 cell moved::

  ECO start: 65763 cells, 0 without loads
  ECO edits: 98 registers added, 24 changed, 556 nets
  ECO sweep: 56 cells removed
  ECO frozen after placement: 0 release 1.0 cells moved
  ECO frozen after repair_design: 0 release 1.0 cells moved
  ECO frozen after setup repair: 0 release 1.0 cells moved
  ECO frozen after hold repair: 0 release 1.0 cells moved
  ECO frozen after legalization: 0 release 1.0 cells moved
  ECO route: 842 nets to route
  ECO frozen after detailed routing: 0 release 1.0 cells moved
  ECO frozen after fill: 0 release 1.0 cells moved

The router ended with 0 violations and the antenna check with 0 nets. The
sign-off command's frozen check, with the 56 removed gates and the 98 added
registers listed under ``except`` in signoff/dowagiac_hdr_eco1.toml, gave::

  PASS  frozen       7 of 7 items passed, 215 s
          note: placement: frozen.except allows 56 changes
          note: clock_tree: frozen.except allows 98 changes

with cells_added 601, cells_removed 56, cells_resized 0, cells_moved 0 and
nets_rerouted 997. Partial sign-off runs of the layout
(``--only equiv,structure,crossings`` and ``--only
frozen,parasitics,slack,clocks,electrical``) passed every check they ran.
Equivalence compares the final netlist with the synthesized patched RTL, in
functional mode with scan_en at 0.

The slacks of release 1.0 and of the ECO's layout are compared in the
following table (ps, extracted, 5% OCV).

=====================  =================  ======================
Figure                 Release 1.0 (015)  ECO 1 layout (017)
=====================  =================  ======================
Setup, func SS         +43.8              +43.9
Setup, func TT         +230.4             +230.2
Setup, func FF         +296.0             +295.6
Setup, shift SS        +6,550             +6,550
Hold, SS               +34.5              +29.4
Hold, TT               +20.1              +18.9
Hold, FF               +10.2              +10.2
Clock slew             not recorded       35.9 (limit 60)
Port skew, SS          not recorded       13.5 (limit 50)
=====================  =================  ======================

The worst setup and hold paths are still those of release 1.0 (the merge's
``blend_high_4`` into ``sum_high_5`` and the luma SRAM's ``wd_in[30]``). The
hold slack at SS and TT fell by 5.1 and 1.2 ps, and the paths that set it
were not traced.

The own checks of the layout (``make eco1-own-checks`` with the clock check
held to this run's extraction) passed, and each bad input failed as
expected::

  Scan shift: PASS, 16 chains, 12484 stages, 13740 bits shifted through
  Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
  Reset X check: PASS, control outputs known in 80 cycles after reset, 14 beats accepted
  VT share: PASS, SLVT 2.9% of 62152 standard cells (limit 32%; LVT 25.6%, RVT 71.5%, SLVT 2.9%)
  Clock tree slow: PASS, insertion 262.9 ps, skew 28.3 ps, 12495 sinks (limits 350 and 80 ps)
  Utilization: PASS, 60.2% of 27820.7 um2 core (cells, taps and macros)

The bench of the patched copy (``--only lock,design,bench``) passed its
twelve runs with bench_block_cycles 439. Coverage and mutants of the
patched RTL passed (``--only coverage,mutants`` on the sources from which
the patch was cut, equal to the patched copy), with the six survivors of
release 1.0 and no new one.

The views were built from this layout with the partial run's extraction
(``make eco1-views`` with that run as the signed and extracting report,
the DEF digest checked). The built LEF is byte-identical to the committed
release 1.0 LEF, and the pin order differs only in its first line, which
names the DEF. The model comparisons gave::

  Model SS: PASS, worst difference 1.05 ps within 10 ps
  Model TT: PASS, worst difference 0.50 ps within 10 ps
  Model FF: PASS, worst difference 0.49 ps within 10 ps

and, with the BUFx4 driver, 2.35, 1.48 and 1.52 ps (PASS). These are the
figures of release 1.0 within 0.01 ps. The hand-off SDC is within 0.093,
0.260 and 0.148 ps of the source constraints, and two abutted instances
have setup +310.2 ps at SS, hold +147.5 ps at FF and a slew of 38.9 of
319.7 ps at SS (PASS). ``views-signed`` failed, because the partial run
records no digest of the GDS, so the views are not tied to a sign-off.

Not run on this layout: the full sign-off (DRC, LVS, power, IR, gate
simulation on the layout's netlists, rebuilt views, record), the long run with levels in the project and ``make eco1-checks``. The ECO's layout is
therefore not signed off and is not release 1.1.
