..
   =====================================================================
   015-release.rst  Release 1.0 sign-off from a clean clone
   =====================================================================

====================================
Run 015: Release 1.0
====================================

Release 1.0 is commit 754f9dd. A clean clone of it, with no build folder,
ran::

  make signoff SIGNOFF_ARGS=--release
  make views

``make signoff`` rebuilt the block from synthesis to GDS, extracted it with
the sign-off command's parasitics check, built the views from that
extraction, ran the full sign-off under the release bars, the own checks
with their bad inputs, the long run and its bad input, both model
comparisons, the hand-off constraint comparison and the abutment check at
SS, TT and FF, and the check that the views carry the signed-off digests.
It took 49 minutes 15 seconds on this machine and exited with 0. ``make
views`` then found every view up to date and took 5.5 seconds. The DEF has
the digest of runs 013 and 014 (dd03c4d0...), so the layout is the one that
those runs characterized.

The first attempt, ``make signoff SIGNOFF_ARGS="--release --record"`` on
97c7e8f, stopped at the full sign-off with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``. The record
was then written by a full sign-off of that layout without the release bars
(run 014, ``SIGNOFF PASS dowagiac_hdr: 29 passed``) and committed as 754f9dd.

The closing lines of the sign-off report are::

  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_block_cycles=439 synth_cells=50583 die_area_um2=29296 core_area_um2=27821 cell_area_um2=9516.8 wire_length_um=4.4008e+05 power_mw=79.106 period_ns=1 setup_slack_ns=0.043762 hold_slack_ns=0.010203 timed_endpoints=51226 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts and view checks ended with the following lines::

  Scan shift: PASS, 16 chains, 12386 stages, 12430 bits shifted through
  Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
  Reset X check: PASS, control outputs known in 80 cycles after reset, 14 beats accepted
  VT share: PASS, SLVT 2.8% of 61607 standard cells (limit 32%; LVT 25.8%, RVT 71.4%, SLVT 2.8%)
  Clock tree slow: PASS, insertion 262.6 ps, skew 28.6 ps, 12397 sinks (limits 350 and 80 ps)
  Clock tree typical: PASS, insertion 194.9 ps, skew 24.3 ps, 12397 sinks (limits apply at slow)
  Clock tree fast: PASS, insertion 157.2 ps, skew 22.9 ps, 12397 sinks (limits apply at slow)
  Utilization: PASS, 59.9% of 27820.7 um2 core (cells, taps and macros)
  Long run: PASS, 3 frames of 128 x 96 blocks, 16328606 cycles, simulation 25.3 s (645399 cycles/s), ...
  Model SS: PASS, worst difference 1.06 ps within 10 ps
  Model TT: PASS, worst difference 0.51 ps within 10 ps
  Model FF: PASS, worst difference 0.49 ps within 10 ps
  Model SS: PASS, worst difference 2.35 ps within 10 ps      (BUFx4 driver)
  Model TT: PASS, worst difference 1.48 ps within 10 ps      (BUFx4 driver)
  Model FF: PASS, worst difference 1.52 ps within 10 ps      (BUFx4 driver)
  Hand-off SDC func SS: PASS, worst difference 0.517 ps within 2 ps
  Hand-off SDC func TT: PASS, worst difference 0.420 ps within 2 ps
  Hand-off SDC func FF: PASS, worst difference 0.332 ps within 2 ps
  Abutment SS: PASS, setup +310.2 ps, hold +309.1 ps, slew u_east/sync_in[0] 38.9 of 319.7 ps
  Abutment TT: PASS, setup +529.7 ps, hold +209.3 ps, slew u_east/sync_in[0] 25.1 of 319.7 ps
  Abutment FF: PASS, setup +649.5 ps, hold +147.5 ps, slew u_east/sync_in[0] 18.2 of 319.7 ps
  Layout: PASS, 2 files as recorded in build/signoff/full/report.json

Every bad input of the own scripts failed as expected (scan chain cut,
scan_en 2 ns before an edge, reset removed, SLVT swap, insertion limit of
100 ps, missing layout, one pixel of the long run changed).

The views that ``make views`` left in build/views are given in the following
table. The committed copies in views/ are byte-identical to the build, and
the sign-off command's rebuilt check passed 7 of 7.

===============================  ============  ==========
View                             Bytes         Committed
===============================  ============  ==========
dowagiac_hdr.gds                 89,963,956    no
dowagiac_hdr.lef                 52,340        views/
dowagiac_hdr_SS.lib              846,363       views/
dowagiac_hdr_TT.lib              843,820       views/
dowagiac_hdr_FF.lib              865,777       views/
dowagiac_hdr.pin_order.txt       19,700        views/
dowagiac_hdr.func.sdc            5,583         views/
dowagiac_hdr.shift.sdc           5,660         views/
dowagiac_hdr.v                   8,162,442     no
dowagiac_hdr.spef                106,990,969   no
===============================  ============  ==========

The report's notes say what sign-off left out or estimated:

* The DRC deck ran on 60 of the die's 300 windows and does not judge 82,104
  markers in 15 rules that stock blocks also break.
* The SRAMs are black boxes with their LEF pins in DRC and LVS, and their
  timing and power are estimates from typical-only views.
* Both equivalence checks compare with ``scan_en`` at 0. The routed netlist
  is proved equal to the synthesized one, and the synthesized netlist equal
  to the RTL but for 342 of its 12,386 register next states (342 of 37,994
  compare points), which 64 random runs of 20,000 cycles found equal.
* Six mutants survive (runs 004 and 012).
