..
   =====================================================================
   032-signoff.rst  Sign-off and release of release 2.0, runs 032 to 036
   =====================================================================

========================================
Runs 032 to 036: Release 2.0 sign-off
========================================

Both levels of release 2.0 were signed off with --record, then each
configuration was run with --release, and then a clean clone ran
``make signoff SIGNOFF_ARGS=--release`` from an empty build folder.

1 Run 032: first sign-off of both levels
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a separate work tree of
commit b52ec40, with its own build folder, so that the bench being changed
in the main tree at the time did not reach it. It rebuilt both layouts
from synthesis with the same DEF digests as the main build (1.0 GHz
0a9b2300 of run 031, grade 1834e1c5 of run 029). The verdicts were::

  SIGNOFF FAIL dowagiac_hdr (not signed off): 27 passed; failed: rebuilt, goals
  SIGNOFF FAIL dowagiac_hdr_1100 (not signed off): 28 passed; failed: rebuilt

The rebuilt check of both failed because views/ and views/1100/ still held
the views of releases 1.0 and 1.2, as expected of a first run. The goals
check of the 1.0 GHz level failed on the static drop::

  ir_drop_mv   9.666 (at most 9.38)
  u_filter.u_vector_backward.u_macro   VSS   9.666 mV
  u_search.u_luma_next_bank0.u_macro   VSS   6.338 mV

The worst point is the east vector SRAM, where speed grade 1100 had also
exceeded its share with release 1.0's grid in run 022. Release 1.1 had
9.38 mV there with the same grid; the spare cells, the new hold buffers and
the moved placement raise the current near it. Commit 50ab4bc gave both
levels the grid with the second M5 and M6 straps over the SRAMs and the
second core M6 straps (flow/pdn.tcl). The grade's grid is unchanged by it,
and its rebuilt DEF kept the digest 1834e1c5, so the grade's record and
views of this run stand. Every own check of the grade passed: scan shift,
scan enable, reset X, Vt share, clock tree, utilization, spare clusters,
reach and leakage, long run with levels, both model comparisons, both
hand-off SDC comparisons, abutment, signed views, VDD drop, LEF and pin
order, and every bad input failed as expected.

2 Run 033: the 1.0 GHz level on the new grid
============================================

The 1.0 GHz level was rebuilt at 50ab4bc (DEF digest 1bb54d36), extracted,
its views were built and copied into views/, and the full sign-off ran with
--record in the main build::

  SIGNOFF PASS dowagiac_hdr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The drop fell to 7.22 mV on VDD and 8.43 mV on VSS, and hold at FF rose to
+13.0 ps. The figures of both levels are given in the following table.

========================================  ========================  ========================
Figure                                    1.0 GHz, run 033          1100, run 032
========================================  ========================  ========================
setup SS, TT, FF, func                    +37.6, +191.0, +269.1 ps  +32.5, +155.9, +216.3 ps
hold SS, TT, FF                           +30.0, +19.8, +13.0 ps    +30.3, +20.2, +9.9 ps
setup SS, shift                           +6,499 ps                 +6,595 ps
static drop VDD, VSS                      7.22, 8.43 mV             7.93, 9.27 mV
power at TT (SRAMs)                       79.1 mW (50.7)            86.9 mW (55.6)
Vt mix RVT, LVT, SLVT                     68.0, 29.9, 2.2%          67.8, 29.3, 2.9%
clock insertion and skew at SS            268.9, 25.9 ps            263.9, 17.5 ps
utilization                               60.1%                     60.1%
standard cells with and without spares    62,291 and 61,587         61,378 and 60,674
spare clusters, worst distance            44, 26.81 um (TIELO)      44, 27.51 um (AOI22)
spare leakage at TT                       0.302 uW                  0.302 uW
DRC judged, stock markers                 0, 87,642                 0, 87,299
LVS                                       clean                     clean
mutants, coverage                         27 of 30, 19 of 20;       26 of 30, 18 of 20 (bench
                                          98.8%, 97.5%              before 6be0925)
========================================  ========================  ========================

Run 032 ran the bench of b52ec40, before the hardened bench of 6be0925,
so its mutant and coverage figures are the old bench's. Run 033 and the
release runs use the new one. Global routing of the 1.0 GHz level left 13
gcells over capacity at the north ends of the raw SRAMs and beside the east
luma bank (runs/033-congestion.png), and the router finished with no
violation.

The worst setup path of each class at SS on the signed-off layouts is given
in the following table, from ``make worst-paths`` on the parasitics of runs
033 and 032. Only the SS corner was timed: the TT and FF runs were stopped
to free the machine for the release runs, so the classes were made from the
SS rows alone (scripts/reports/classify_paths.py with the SS table in all
three places), and their hold columns are not used here.

==========================  ========  ========  ================  ================
Class                       1.0 GHz   1100      1.0 GHz, placed   1100, placed
                            ps        ps        (run 029) ps      (run 029) ps
==========================  ========  ========  ================  ================
vector filter               +37.6     +39.0     +16.5             -14.0
merge                       +39.8     +32.5     +37.4             -18.1
port                        +49.4     +41.7     +94.1             +53.2
SAD engine                  +56.9     +42.9     +51.3             +2.3
window SRAM wrapper         +63.7     +42.6     +82.7             +46.6
window broadcast            +67.2     +50.6     +57.7             +55.8
best update                 +87.6     +78.5     +118.4            +74.6
motion search               +91.0     +88.7     +102.7            +103.1
stream demux                +99.1     +110.7    +148.2            +90.8
window read                 +103.1    +87.8     +188.3            +121.4
interpolator                +123.5    +118.8    +73.2             +136.0
==========================  ========  ========  ================  ================

Every class closed with the settings of its release. The grade's worst
class is the merge (+32.5 ps), as in the first trial; release 1.2's run 025
had the SAD engine at +62.4 and the merge at +63.3 ps. The grade lost about
30 ps at SS against release 1.2 across the merge, SAD engine and window
classes, with the same synthesis and settings. The spare clusters take
area beside these units (doc/images/placed_1100.png), which is the only
change to the grade's layout inputs besides the folded RTL, so they are the
likely cause. It was not traced further, since every class meets its limit.

3 Runs 034 and 035: release runs
================================

Run 034 ran ``signoff run signoff/dowagiac_hdr_1100.toml --release`` in
the work tree of run 032, checked out at ddd2da0 (views and records
committed), on the grade's layout of run 032::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS dowagiac_hdr_1100: 30 passed; not applicable: frozen, antenna, levels, faults

It took 44 minutes beside other runs. Its mutants and coverage are those
of the hardened bench.

Run 035, ``signoff run signoff/dowagiac_hdr.toml --release`` in the main
build, was killed by the kernel's out-of-memory killer after 12 minutes
(exit 137), when it shared the machine with run 034 and the clean clone's
sign-off. It was not repeated in the main build. The same configuration's
release run passed in the clean clone (run 036) on a layout with the same
DEF digest.

4 Run 036: clean clone
======================

A clean clone of ddd2da0 under /work with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release``, beside run 034 and a CI run for
part of the time. It exited 0 after 119 minutes 58 seconds::

  SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS dowagiac_hdr_1100: 30 passed; not applicable: frozen, antenna, levels, faults

The lock was compared in both. Every own check of both levels passed and
all 42 bad inputs failed as expected. The DEF digests equal the main
build's (1bb54d36 and 1834e1c5), and the 1.0 GHz level's recorded figures
equal run 033's. ``make views`` then took 8 seconds, and the committed
views in views/ and views/1100/ were byte-identical to the build.
