..
   =====================================================================
   018-eco1-signoff.rst  Sign-off of the ECO 1 layout and release 1.1
   =====================================================================

=============================================
Runs 018 to 020: ECO 1 sign-off, release 1.1
=============================================

The layout is that of run 017: ``make eco1`` on the routed database of
release 1.0, with eco/eco1/eco.tcl of f09689f, which wrote the same
edits.txt and the same final DEF as the script of run 017.

Views of the ECO layout
-----------------------

``signoff run signoff/dowagiac_hdr_eco1.toml --only parasitics`` extracted
the layout (6 min 49 s), and ``make eco1-views`` built the views from that
extraction with the DEF digest checked (7 min 32 s). Every view was
byte-identical to the views of run 017. ``make eco1-views-update`` copied
the seven text views into views/eco1/ (commit c24dd50).

Run 018: full sign-off with the record
--------------------------------------

At c24dd50, ``signoff run signoff/dowagiac_hdr_eco1.toml --out
build/signoff/eco1 --record`` took 25 min 49 s and ended with::

  PASS  frozen       7 of 7 items passed, 592 s
          note: placement: frozen.except allows 56 changes
          note: clock_tree: frozen.except allows 98 changes
  PASS  lvs          7 of 7 items passed, 804 s
  PASS  gatesim      24 of 24 items passed, 1285 s
  PASS  drc          3 of 3 items passed, 1441 s
          note: 82478 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1535 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       13 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dowagiac_hdr_eco1: 30 passed; not applicable: antenna, levels, faults, record

The 13 figures of the ECO configuration were committed in runs/signoff.csv
(8c09d45). The mutant check reported the six survivors of release 1.0
(runs/004) and no other. The report's figures beside those of release 1.0
(run 015) are given in the following table.

=============================  =================  ======================
Figure                         Release 1.0 (015)  ECO 1 layout (018)
=============================  =================  ======================
cells_added                    none               601
cells_removed                  none               56
cells_resized                  none               0
cells_moved                    none               0
nets_rerouted                  none               997
placed cells                   61,607             62,152
registers (synthesis)          12,386             12,484
cell area                      9,516.8 um2        9,591.7 um2
utilization                    59.9%              60.2%
wire length                    440,076 um         447,129 um
setup, func SS                 +43.8 ps           +43.9 ps
setup, func TT                 +230.4 ps          +230.2 ps
setup, func FF                 +296.0 ps          +295.6 ps
setup, shift SS                +6,550 ps          +6,550 ps
hold, SS                       +34.5 ps           +29.4 ps
hold, TT                       +20.1 ps           +18.9 ps
hold, FF                       +10.2 ps           +10.2 ps
power at TT, workload          79.1 mW            79.3 mW
static IR drop, VDD and VSS    1.17%, 1.34%       1.17%, 1.34%
DRC, judged rules              0                  0
DRC, stock markers             82,104             82,478
LVS                            clean              clean
=============================  =================  ======================

The stock markers are in the same 15 rules as release 1.0's: V7.M8.AUX.2
30,374, V4.M5.AUX.2 19,367, V5.M6.AUX.2 9,850, V2.M3.AUX.2 9,165, M1.S.2
4,309, LIG.S.4-5 4,309, V6.M7.AUX.2 2,901, M4.S.5 1,721 and seven rules with
345 or fewer. The deck ran on the same 60 windows (seed unchanged).

The hold slack at SS and TT is now set by a scan input path,
``u_interpolator.next_count[2]`` to ``u_search.merge_cost[26]/SI``
(build/signoff/eco1/timing/func/SS/hold.rpt)::

     60   34.6794    0.0471    0.0541    0.2607 ^ clkbuf_leaf_134_clk/Y (BUFx12_ASAP7_75t_L)
                     0.0472    0.0007    0.2614 ^ u_search.merge_cost[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                         0.0294   slack (MET)

The capturing leaf buffer ``clkbuf_leaf_134_clk`` drives 60 clock pins in
the ECO's DEF and 30 in release 1.0's. The 30 added sinks are ECO
registers (11 bits of ``u_demux.params_black_*`` and 19 of
``u_merge.queue_black_*``), each joined to the leaf of its nearest ungated
register (eco/eco1/eco.tcl), so the leaf's delay and the capture clock of
``merge_cost`` grew. The same
path sets the TT figure (+18.9 ps). The path keeps 19.4 ps above the 10 ps
hold allowance of the specification (section 7.1).

Own checks, long run and view checks
------------------------------------

Against the report of run 018, ``make eco1-own-checks``,
``make eco1-long-run``, ``make eco1-views-checks`` and
``make eco1-checks`` gave::

  Scan shift: PASS, 16 chains, 12484 stages, 13740 bits shifted through
  Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
  Reset X check: PASS, control outputs known in 80 cycles after reset, 14 beats accepted
  VT share: PASS, SLVT 2.9% of 62152 standard cells (limit 32%; LVT 25.6%, RVT 71.5%, SLVT 2.9%)
  Clock tree slow: PASS, insertion 262.9 ps, skew 28.3 ps, 12495 sinks (limits 350 and 80 ps)
  Clock tree typical: PASS, insertion 195.1 ps, skew 24.0 ps, 12495 sinks (limits apply at slow)
  Clock tree fast: PASS, insertion 157.3 ps, skew 22.5 ps, 12495 sinks (limits apply at slow)
  Utilization: PASS, 60.2% of 27820.7 um2 core (cells, taps and macros)
  Long run: PASS, 3 frames of 128 x 96 blocks, 16328607 cycles, simulation 40.9 s (399232 cycles/s), ...
  Model SS: PASS, worst difference 1.05 ps within 10 ps
  Model TT: PASS, worst difference 0.50 ps within 10 ps
  Model FF: PASS, worst difference 0.49 ps within 10 ps
  Model SS: PASS, worst difference 2.35 ps within 10 ps      (BUFx4 driver)
  Model TT: PASS, worst difference 1.48 ps within 10 ps      (BUFx4 driver)
  Model FF: PASS, worst difference 1.52 ps within 10 ps      (BUFx4 driver)
  Hand-off SDC func SS: PASS, worst difference 0.093 ps within 2 ps
  Hand-off SDC func TT: PASS, worst difference 0.260 ps within 2 ps
  Hand-off SDC func FF: PASS, worst difference 0.148 ps within 2 ps
  Abutment SS: PASS, setup +310.2 ps, hold +309.2 ps, slew u_east/sync_in[0] 38.9 of 319.7 ps
  Abutment TT: PASS, setup +529.7 ps, hold +209.4 ps, slew u_east/sync_in[0] 25.2 of 319.7 ps
  Abutment FF: PASS, setup +649.5 ps, hold +147.5 ps, slew u_east/sync_in[0] 18.2 of 319.7 ps
  Layout: PASS, 2 files as recorded in build/signoff/eco1/report.json
  ECO LEF: PASS, build/eco1/views/dowagiac_hdr.lef is byte-identical to build/views/dowagiac_hdr.lef

The long run's three frames carry the levels (163, 601), (600, 288) and
(260, 646). Each bad input failed as expected: a scan chain cut at
``u_search.gen_engine[1].pending_lambda[7]``, scan_en 2 ns before an edge,
the reset removed, an SLVT swap, an insertion limit of 100 ps, a missing
DEF, one bit of long-run beat 2,167,200 changed and an ECO LEF with one pin
moved by 1 nm (``differ: byte 590, line 24``).

Run 019: release run of the ECO configuration
---------------------------------------------

At 8c09d45, with the record committed, ``signoff run
signoff/dowagiac_hdr_eco1.toml --out build/signoff/eco1_release --release``
took 25 min 45 s and ended with::

  PASS  rebuilt      7 of 7 items passed, 2 s
  PASS  frozen       7 of 7 items passed, 561 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  figures: bench_block_cycles=439 synth_cells=50980 die_area_um2=29296 core_area_um2=27821 cell_area_um2=9591.7 wire_length_um=4.4713e+05 power_mw=79.287 period_ns=1 setup_slack_ns=0.043889 hold_slack_ns=0.010203 timed_endpoints=51618 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS dowagiac_hdr_eco1: 31 passed; not applicable: antenna, levels, faults

Run 020: release 1.1 from a clean clone
---------------------------------------

Release 1.1 is commit 8c09d45. A clean clone of it, with build/ linked to an
empty folder, ran::

  make signoff SIGNOFF_ARGS=--release
  make views

``make signoff`` rebuilt release 1.0 from synthesis to GDS and signed it
off, then made the ECO on that database and signed it off, each with its
extraction, views, own scripts, long run, view checks and signed-views
check. It exited with 0 after 104 min 10 s, part of it beside a CI run of
ffce294 on the same machine. The sign-off lines were::

  SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS dowagiac_hdr_eco1: 31 passed; not applicable: antenna, levels, faults

Every own script passed for both layouts with the figures of runs 015 and
018, and each of the 15 bad inputs failed as expected. The DEFs of the clone
have the digests of the main build (release 1.0 dd03c4d0..., ECO
5fe08693...). ``make views`` then took 10.6 s, and every committed view in
views/ and views/eco1/ was byte-identical to the clone's build.

Probes of the bench
-------------------

Two probes of the bench of the ECO configuration were run beside these
runs. Neither changes the signed-off configuration.

A second mutant draw, ``signoff run ... --only mutants --seed 2`` on the
ECO sources (equal to the patch), caught 22 of 30 in all modules (bar 26)
and 17 of 20 in control (bar 14). All eleven survivors lie in logic of
release 1.0, among them ``u_demux.header_table[21]`` stuck at 0, three
edits of the refill condition of ``hdr_sad_engine.sv`` line 67 and
``u_search.merge_cost[8]`` stuck at 1 in the merge of the search. The
sign-off draw (seed 1) is the one that the bars judge, and it passes with
the six survivors of release 1.0; the seed 2 survivors have no test yet.

``make eco1-probe`` (ffce294) runs cases that reach two corners of the
parameters tile, which no bench run reaches: a tile right after a header
that waited with three frames in flight, and the level queue written in the
cycle of a pop. The patched RTL passes::

  Probe probe_wait: PASS, waits followed by a taken tile 4, queue write and pop together 0, 89876 cycles, 1.1 s
  Probe probe_pop: PASS, waits followed by a taken tile 0, queue write and pop together 6, 65882 cycles, 0.7 s
  Probe probe_pop_full: PASS, waits followed by a taken tile 0, queue write and pop together 6, 16857 cycles, 0.6 s
  Expected failure: Probe probe_pop_full with fault lost_on_pop: BENCH FAIL, 10 errors, first error at cycle 5638: output beat 688 (block 8, beat 0): ...
  Expected failure: Probe probe_pop_full with fault popped_entry: BENCH FAIL, 10 errors, first error at cycle 5638: output beat 688 (block 8, beat 0): ...

The twelve bench runs of build/eco1/design.json, run with the simulator on
each faulted copy of ``hdr_merge.sv`` (the write dropped in a cycle of a
pop, and the write aimed at the popped entry), all ended with BENCH PASS.
The bench that runs 018 and 019 judged therefore misses both faults.
