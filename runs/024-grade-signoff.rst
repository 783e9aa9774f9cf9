   ============================================================================
   024-grade-signoff.rst  Layout, sign-off and release of speed grade 1100
   ============================================================================

==================================================
Runs 024 to 027: Speed grade 1100 signed off
==================================================

1. Layout, run 024
------------------

The grade's layout was built by ``make grade-1100-final`` at commit
a06f30d, which adds the grid of run 023 (grid C, flow/pdn_1100.tcl), on 8
threads in 3 min 32 s. Synthesis was unchanged from run 022 (50,292 cells,
12,484 registers), and every stage's period check passed at 909 ps. The
flow's own figures were the following.

==================================  ==============================================
Stage                               Result
==================================  ==============================================
Detailed placement                  57.9% utilization
Clock tree                          latency 235.3 to 245.9 ps, skew 10.6 ps
Repair after the tree               8,159 cells resized (5,202 Vt swaps), 399 buffers added, 629 removed, 4,712 hold buffers
Global route                        +49.2 ps, overflow 28 after repair, rerouted
Detailed route                      0 violations
==================================  ==============================================

``signoff run signoff/dowagiac_hdr_1100.toml --only parasitics --out
build/signoff/1100_extract`` extracted the layout (7 min 37 s), and ``make
grade-1100-views`` built the views from that extraction (6 min 39 s). The
text views were committed in views/1100/ (commit 9f6f776). The LEF is
byte-identical to release 1.0's, and ``make grade-1100-checks`` passed on
the LEF and the pin order and failed on both bad copies::

  Abstract: PASS, macro dowagiac_hdr, SIZE 197.64 BY 148.23, 319 pins and 335 port shapes of build/1100/views/dowagiac_hdr.lef equal to views/dowagiac_hdr.lef
  Pin order: PASS, 317 pins equal, die 197.640 x 148.230 um, build/1100/views/dowagiac_hdr.pin_order.txt against views/dowagiac_hdr.pin_order.txt
  Expected failure: Abstract: FAIL, 1 difference ... pin clk shape M5 RECT 98.784 148.134 98.808 148.23 against M5 RECT 98.785 148.134 98.808 148.23
  Expected failure: Pin order: FAIL, 1 difference ... line 9 "1 s_axis_tdata[0] input M5 51.372" against line 9 "1 s_axis_tdata[0] input M5 51.373"

2. Sign-off with the record, run 025
------------------------------------

``signoff run signoff/dowagiac_hdr_1100.toml --out build/signoff/1100
--record`` at commit 9f6f776 ran in 25 min 11 s and ended with::

  figures: bench_block_cycles=439 synth_cells=50284 die_area_um2=29296 core_area_um2=27821 cell_area_um2=9495.6 wire_length_um=4.3555e+05 power_mw=86.671 period_ns=0.909 setup_slack_ns=0.062435 hold_slack_ns=0.011516 timed_endpoints=51618 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS dowagiac_hdr_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record went into runs/signoff.csv (commit ef884c2). The slacks of the
run are given in the following table in ps, against release 1.1 (run 019)
at 1.0 GHz.

======  ===================  ===================  ==============  ===============
Corner  Setup func, grade    Setup func, 1.1      Hold, grade     Hold, 1.1
======  ===================  ===================  ==============  ===============
SS      +62.4                +43.9                +29.8           +29.4
TT      +176.4               +230.2               +19.8           +18.9
FF      +228.1               +295.6               +11.5           +10.2
======  ===================  ===================  ==============  ===============

Setup in shift mode at SS is +6,611 ps. The bench, coverage (98.6% of
lines, 97.4% of branches), mutants (26 of 30 and 18 of 20, with six
survivors), gate simulation (24 of 24 on the synthesized and
final netlists), equivalence of the final netlist with the synthesized one,
DRC (0 judged, 87,497 stock markers in 15 rules, not judged), LVS and the
three goals passed. Power at TT is 86.7 mW (release 1.1: 79.3 mW), of which
55.6 mW is in the SRAMs. The worst static drop is 9.26 mV on VSS, within the
goal of 9.38 mV, and 7.92 mV on VDD.

The own scripts then ran on the same layout with the run's parasitics, and
each also failed on its bad input::

  Scan shift: PASS, 16 chains, 12484 stages, 12524 bits shifted through
  Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
  Reset X check: PASS, control outputs known in 80 cycles after reset, 14 beats accepted
  VT share: PASS, SLVT 5.5% of 60604 standard cells (limit 32%; LVT 27.5%, RVT 67.0%, SLVT 5.5%)
  Clock tree slow: PASS, insertion 266.6 ps, skew 24.5 ps, 12495 sinks (limits 350 and 80 ps)
  Utilization: PASS, 59.8% of 27820.7 um2 core (cells, taps and macros)
  IR drop VDD: PASS, 7.92 mV within the budget of 8.20 mV (build/signoff/1100/ir/VDD.log)
  Expected failure: IR drop VDD: FAIL, 7.92 mV over the budget of 7.91 mV (build/signoff/1100/ir/VDD.log)
  Layout: PASS, 2 files as recorded in build/signoff/1100/report.json

The clock check first ran while the sign-off run was still going and failed
because the report that holds the parasitics' digest did not exist yet. It
passed when run again after the sign-off run.

The view checks ran on the views of run 024, built from the same extraction::

  Model SS: PASS, worst difference 0.70 ps within 10 ps
  Model TT: PASS, worst difference 0.41 ps within 10 ps
  Model FF: PASS, worst difference 0.47 ps within 10 ps
  Model SS: PASS, worst difference 1.69 ps within 10 ps       (BUFx4 driver)
  Model TT: PASS, worst difference 1.56 ps within 10 ps       (BUFx4 driver)
  Model FF: PASS, worst difference 1.44 ps within 10 ps       (BUFx4 driver)
  Hand-off SDC func SS: PASS, worst difference 1.155 ps within 2 ps
  Hand-off SDC func TT: PASS, worst difference 0.288 ps within 2 ps
  Hand-off SDC func FF: PASS, worst difference 0.513 ps within 2 ps
  Abutment SS: PASS, setup +265.9 ps, hold +257.0 ps, slew u_east/sync_in[13] 31.8 of 319.0 ps
  Abutment FF: PASS, setup +556.1 ps, hold +127.5 ps, slew u_east/sync_in[13] 17.2 of 318.8 ps

The long run with levels (three 128 x 96 frames back to back, 16,328,607
cycles) passed on the RTL of release 1.1, and its bad copy failed at the
altered beat.

The SS hand-off SDC difference of 1.16 ps is larger than release 1.0's
0.52 ps. It comes from the spread of early and late arrivals at the
reference register, for which the limit of 2 ps leaves room (the comment
on SDC_LIMIT in flow/views.mk). The models' minimum period at SS is 846.6 ps.

3. Worst paths by class at 909 ps, run 025
------------------------------------------

``make grade-1100-worst-paths`` timed the signed-off layout in openroad at
SS, TT and FF with run 025's parasitics (19 min 52 s on 4 threads). Its
worst slacks equal sign-off's (setup +62.435 ps at SS, hold +11.516 ps at
FF), and it classed all 25,809 setup and hold endpoints. The worst setup
path of each class is given in the following table beside run 021, less the
91 ps that the period takes, and the first trial (run 022).

==========================  ===============  =======  =======  =========================================================
Class                       Run 021 - 91 ps  Run 022  Run 025  Worst path of run 025
==========================  ===============  =======  =======  =========================================================
SAD engine                  -39.9            +38.5    +62.4    gen_engine[1].u_engine.difference[393] to row_sum[75]
merge                       -47.1            +34.1    +63.3    u_merge.weight_1[3] to weighted_high_2[13]
window broadcast            -27.8            +39.1    +64.8    gen_engine[0].present_buffer to difference[175]
port                        +9.1             +37.2    +71.0    m_axis_tready to u_merge.beat_count[4]
best update                 (none)           +76.4    +86.8    gen_engine[0].u_engine.result_index[8] to merge_vector[12]
interpolator                (none)           +131.2   +95.6    u_interpolator.slot[0] to next_count[2]
motion search               (none)           +78.5    +106.2   u_search.ring_tail[3] to slot_base[39]
vector filter               (none)           +35.7    +120.8   u_filter.read_index[2] to read_entry[7]
window SRAM address         -36.4            +41.6    +120.6   u_search.header_read[0] to u_luma_prev_bank0.address_q[6]
stream demux                -14.1            +127.8   +122.4   u_demux.head_data[6] to frames[1]
window read                 (none)           +109.3   +123.3   u_search.tag_arrival[29] to gen_engine[1].u_engine.current[194]
==========================  ===============  =======  =======  =========================================================

Run 021's merge row is its worst merge class, the blend sum. The merge's
worst paths of run 025 are the weight product, the blend sum
(``blend_low_4[8]`` into ``sum_low_5[28]``, +63.3 ps) and the blend
product (+64.3 ps), all within 2 ps of each other. The run 022 trial and
run 025 differ only in the grid, and the spread of 24 to 85 ps between them
in the vector filter and the window SRAM address comes from placement and
repair, which started from a different grid.

At FF the worst hold path is an SRAM write-data input
(``u_luma_next_bank0.u_macro/wd_in[63]``, +11.5 ps), as in releases 1.0
and 1.1, and the layout holds 6,085 hold buffers (release 1.0: 6,771).

4. Release runs 026 and 027
---------------------------

``signoff run signoff/dowagiac_hdr_1100.toml --release --out
build/signoff/1100_release`` at commit e681be0 compared the layout with the
record of run 025 and passed in 21 min 17 s (run 026)::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS dowagiac_hdr_1100: 30 passed; not applicable: frozen, antenna, levels, faults

A clean clone of commit 9ed2abc in /work/rel12, with its build folder empty,
then ran ``make signoff SIGNOFF_ARGS=--release`` (run 027). It built and
signed off release 1.0, ECO 1 and the grade in turn and exited 0 after
130 min 46 s, partly beside a CI run. The lock was compared in all three
runs. The verdicts were::

  SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS dowagiac_hdr_eco1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS dowagiac_hdr_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Every own script, long run, view check, the grade's IR, LEF and pin-order
checks and the stage period check passed, and all 25 bad inputs failed as
expected. The DEF digests equal those of the main build (release 1.0
dd03c4d0, ECO 1 5fe08693, grade a68abf38), and the grade's own figures
equal run 025's. ``make views`` then took 13 s, and the committed views of
views/, views/eco1/ and views/1100/ were byte-identical to the build.
