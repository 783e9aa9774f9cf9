..
   =====================================================================
   044-lever-trials.rst  Hold, area and power levers, judged per trial
   =====================================================================

===========================================
Run 044: lever trials of release 2.1
===========================================

1 Method
========

Each trial built a level from synthesis in a clone of main with the lever
settings changed in flow/config.mk or the Makefile, at eight threads. Hold
buffers are counted at the tree's repair and at global routing's repair
(the ``Inserted`` lines of the two repairs), and the final layout's cells by
class with ``cell_classes.py --cells-only``. Slack, skew and insertion are
the flow's own extracted timing summary (``make timing``), which read the
release 2.0 layout within 0.5 ps of sign-off for hold and 7 ps low for
setup at SS. Power is sign-off's (``signoff run ... --only
parasitics,power``) with the workload at TT. Skew in the own clock check
leaves the derates out and reads about 7 ps under the summary's.

2 Trials
========

Trials t1 to t3 and c1 to c3 ran with a fault in the SRAM clock hook of
flow/cts_repair.tcl: the walk up the tree reused the SRAM pin's variable,
so every SRAM clock pin stayed open and the gate-level workload failed
(``BENCH FAIL`` from cycle 4608 in c1). Their SRAM hold figures are void.
The fault was mended in commit 39fcc4a, which also stops the stage if an
SRAM clock pin is left off its buffer (FLW 33). What they show of the
other levers is given below with that caveat.

The trials at 1.0 GHz are given in the following table (hold buffers after
the tree plus at global routing, ps from the flow's summary at SS and FF).

=====  ==============================================  ===========  ======  =======  =====  =========================
Trial  Levers over release 2.0                         Hold         Setup   Hold FF  Skew   Result
=====  ==============================================  ===========  ======  =======  =====  =========================
043    none (release 2.0)                              4858+1388    +30.3   +13.4    33.4   baseline
cg1    clock gates, 4 bits                             7859+1484    +65.9   +12.0    53.1   28.46 to 24.61 mW
t3     SRAM level, margin 5, chain order (fault)       254+275      +42.6   +8.4     48.3   hops 3895 to 571
c2     tree of BUFx4 to BUFx12 (fault)                 713+947      -       -        -      tree skew 30.9 to 22.7
c3     margin 8 against c1's 5 (fault)                 989+926      +24.0   +8.0     67.7   +28 cells
d1     gates 4 bits, SRAM level, order, margin 8,      1537+1007    +63.7   +9.1     72.9   22.32 mW, own skew 65.4
       tree sizes, port chains
d2     d1 with hold cells HB1 to HB4                   1366+1109    +29.4   +9.0     74.1   dropped
d4     d2 with -max_skew 25                            1421+1547    +31.6   +8.8     69.9   dropped
e2     d1 with power recovery                          1537+1007    +60.2   +8.9     73.2   see section 3
d6     d1 with gates of 16 bits or more                1805         +34.9   +6.1     81.1   45,195 cells
f1     d6 with a 10 ps margin (release 2.1)            1790         +34.9   +8.1     82.3   20.33 mW, own skew 76.7
pr1    f1 with length bounds on port chain nets        1790         -       -        -      dropped
=====  ==============================================  ===========  ======  =======  =====  =========================

The trials of speed grade 1100 are given in the following table.

=====  ==============================================  ===========  ======  =======  =====  =========================
Trial  Levers over release 2.0                         Hold         Setup   Hold FF  Skew   Result
=====  ==============================================  ===========  ======  =======  =====  =========================
043    none (release 2.0)                              4751+1286    +26.4   +11.7    -      baseline
d1g    as d1                                           1835+1113    +33.0   +8.2     89.6   own skew 82.6, fails
d2g    as d2                                           1359+1123    +28.0   +7.6     87.0   dropped
d4g    as d4                                           1196+1247    +25.7   +4.9     81.4   hold under 6 ps
d5g    d2g without the SRAM level                      2893         -       -        -      near half, dropped
d6g    as d6                                           1804         +31.2   +8.3     76.8   46,355 cells
f1g    as f1 (release 2.1)                             1784         +27.6   +9.5     75.0   22.15 mW, own skew 69.7
pr1g   as pr1                                          1784         -       -        -      dropped
=====  ==============================================  ===========  ======  =======  =====  =========================

3 Findings
==========

* Clock gates (cg1). Synthesis turned 9,859 enable bits into 1,482 gates
  of four bits or more, which removed their multiplexers: 61,587 to 53,789
  cells and 9,475 to 9,157 um2 at 1.0 GHz. Sign-off's power without the
  SRAMs fell from 28.463 to 24.614 mW: sequential 16.86 to 10.33 mW, clock
  5.98 to 9.36 mW (the gates and the deeper tree behind them), combinational
  5.62 to 4.93 mW. The gated tree clocks its flops over a wider spread, and
  hold buffers rose to 9,343.
* SRAM clock level. Hanging each SRAM's buffer one level above its leaf
  clocks it about 25 ps earlier at SS than the earliest flop and removed
  about 1,100 SRAM hold buffers at 1.0 GHz (d1: 904 left against 2,041). It
  fits the 80 ps skew limit only where the flops' own spread leaves room:
  35.8 ps at 1.0 GHz (own skew 65.4 ps), but 57.6 ps in the grade's gated
  tree of d1g (82.6 ps, over the limit).
* Chain order by leaf. Hops between leaves fell from 7,742 to 2,208 in
  d1's chains (3,895 to 571 without clock gates), and the scan input hold
  buffers from 3,979 to 982.
* Margin. From 5 to 8 ps the count rose by 28 (c1 to c3); the endpoints
  that remain need their buffers for skew and library hold, not for the
  margin.
* Tree buffer sizes. BUFx4 to BUFx12 in place of BUFx12 alone cut the tree
  builder's skew from 30.9 to 22.7 ps and the tree's hold buffers after the
  tree from 940 to 713.
* Hold cells (d2). HB1xp67 to HB4xp67 for hold repair alone saved 69 hold
  buffers and 60 um2, routed with no violation, and cost 34 ps of setup at
  SS, because each repair then runs setup before hold and does not mend the
  setup that hold repair spends. Dropped.
* Tighter tree (d4). A tree limit of 25 ps in place of 40 ps raised the
  insertion delay by about 30 ps and left the grade's hold at FF at
  +4.9 ps. Dropped.
* Gates of 16 bits or more (d6). 626 gates for 9,626 bits in place of 1,482
  for 9,859: fewer gated branches, 1,805 hold buffers in place of 2,544,
  and 45,195 cells in place of 47,169 at 1.0 GHz; the grade's skew in the
  flow's summary fell from 89.6 to 76.8 ps.
* Margin of 10 ps (f1). With the gates of d6, the margin of section 7.1 of
  the specification left 1,790 hold buffers and raised the worst hold at
  FF from +6.1 to +8.1 ps in the flow's summary. Trial f1 is the release
  2.1 setting; main's build of commit 81fc384 reproduced its DEFs
  (377a8800 and 801b8aec).
* Power recovery (e2). A downsizing pass after global routing's repair,
  with the setup margin kept and no threshold swap, resized no cell:
  22.322 mW against d1's 22.324 mW. Dropped.
* Port chain nets (pr1). A length bound of each port chain net's pin span
  plus 15 um at global routing (through the layout tool's own net routing
  command) left 9 ports over the rule at 1.0 GHz (f1: 10) and 3 in the
  grade (f1g: 5), with one router violation left at 1.0 GHz. Dropped.
* Port chain layers (pl1). The same nets held to M5 to M7, over the raw
  SRAMs' M1 to M4 blockage, left 16 ports over the rule at 1.0 GHz (DEF
  eac81b73, no router violation): the ``sync_out`` nets then detour around
  the dense M5 and M6 straps over the SRAMs (specification, section 9) by
  up to 77.6 um. Dropped, and the grade was not run.

4 Power
=======

Sign-off's power at TT with the workload is given in the following table
(mW).

=====  =====  ==========  =====  ==========  ========  ===============
Trial  Clock  Sequential  Comb.  Macro       Total     Without SRAMs
=====  =====  ==========  =====  ==========  ========  ===============
043    5.984  16.862      5.617  50.666      79.128    28.463
cg1    9.358  10.330      4.926  50.652      75.266    24.614
d1     7.489  10.333      4.502  50.651      72.975    22.324
e2     7.490  10.332      4.500  50.652      72.974    22.322
f1     5.346  10.576      4.408  50.649      70.979    20.330
043g   6.763  18.698      5.842  55.609      86.912    31.303
d1g    8.234  11.194      5.030  55.590      80.048    24.458
f1g    5.775  11.237      5.134  55.587      77.733    22.146
=====  =====  ==========  =====  ==========  ========  ===============

The gates of 16 bits or more (f1) gate 233 fewer bits than those of four
bits (d1), but put 856 fewer gates and 781 fewer tree buffers into the
clock, which draws 2.1 mW less.

5 Not checked here
==================

The trials were judged by the flow's own summary and partial sign-off
runs (parasitics and power). Only the release settings went through the
whole sign-off (runs 045 and 046).
