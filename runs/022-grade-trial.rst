   =====================================================================
   022-grade-trial.rst  First layout of speed grade 1100 and its grid
   =====================================================================

==============================================
Runs 022 and 023: First grade layout and grid
==============================================

Speed grade 1100 was built from synthesis to GDS at 909 ps with release
1.0's floorplan, grid, macro and pin placement and release 1.0's flow
settings, by ``make grade-1100-final`` with the files of commit 3c30b91
(run 022). Only the constraints differ: every stage of the grade loads
constraints/dowagiac_hdr_1100.func.sdc or .layout.sdc, and each stage's
period check passed (``Stage SDC: PASS, 2 files at 909 ps`` after the
floorplan, the tree and the final report).

1. Synthesis and layout, run 022
--------------------------------

Synthesis of release 1.1's sources met 909 ps by its own estimate, missed
by 0.1%, with 50,292 cells and 12,484 registers (release 1.1 at 1.0 GHz:
50,988 cells). Synthesis builds every sum and product as one tree with a
carry network that follows the timing, so the adder and multiplier
architectures of the classes of run 021 came from the period alone. The
flow's stages gave the following figures.

==================================  =======================================
Stage                               Result
==================================  =======================================
Placement, after repair             -19.9 ps at SS, placement parasitics, ideal clocks
Clock tree                          latency 236.6 to 247.9 ps, skew 11.3 ps
Repair after the tree               12,273 cells resized (8,333 Vt swaps), 593 buffers added, 767 removed, 4,720 hold buffers
Global route                        +21.4 ps, overflow 8 after repair, rerouted
Detailed route                      0 violations
==================================  =======================================

``signoff run signoff/dowagiac_hdr_1100.toml --only
slack,electrical,clocks,parasitics`` on this layout passed all four groups
(20 min 17 s)::

  PASS  electrical   13 of 13 items passed, 432 s
  PASS  parasitics   3 of 3 items passed, 434 s
  PASS  slack        36 of 36 items passed, 436 s
  PASS  clocks       10 of 10 items passed, 1214 s
  figures: period_ns=0.909 setup_slack_ns=0.034124 hold_slack_ns=0.008239

The following table gives the slacks of this run in ps.

======  ==========  =========  ===========  ==========
Corner  Setup func  Hold func  Setup shift  Hold shift
======  ==========  =========  ===========  ==========
SS      +34.1       +34.1      +6,578       +34.1
TT      +158.5      +21.3      +6,700       +21.3
FF      +224.7      +8.2       +6,766       +8.2
======  ==========  =========  ===========  ==========

The cells were 67.6% RVT, 29.8% LVT and 2.6% SLVT (release 1.0: 71.4,
25.8 and 2.8). ``make grade-1100-worst-paths`` with this run's parasitics
timed every endpoint at SS, TT and FF and agreed with sign-off on the worst
setup and hold slack. Every class of run 021 closed, as the following table
shows (worst setup path of each class at SS, 909 ps).

===================  ===============  ============  =================================================
Class (run 021)      Run 021 - 91 ps  Run 022       Worst path of run 022
===================  ===============  ============  =================================================
merge blend sum      -47.1            +42.1         u_merge.blend_high_4[4] to sum_high_5[31]
SAD engine           -39.9            +38.5         s1_length[1] to s2_penalty[12]
window SRAM address  -36.4            +41.6         present_sweeps[1] to u_luma_prev_bank0.address_q[6]
merge (all stages)   -35.0            +34.1         u_merge.short_1[1] to scaled_low_2[17]
window broadcast     -27.8            +39.1         present_buffer to difference[287]
port m_axis_tready   +9.1             +37.2         m_axis_tready to u_merge.beat_count[4]
vector filter        (none)           +35.7         u_filter.read_entry[4] to read_word[7]
===================  ===============  ============  =================================================

The worst hold path at FF is release 1.0's: an SRAM write-data input,
``u_luma_prev_bank0.write_data_q[25]`` into ``wd_in[25]``, at +8.2 ps
(release 1.1: +10.2 ps). Hold repair keeps its margin of 15 ps against the
50 ps that the SRAM views ask for.

2. Power and static drop, run 022
---------------------------------

``--only power,ir`` gave 86.7 mW at TT (release 1.1: 79.3 mW) and a worst
drop of 8.96 mV on VDD and 10.57 mV on VSS, over release 1.0's 8.20 and
9.38 mV. The worst point of each rail is an SRAM on the east edge, each
over 25 um from a bump of its rail: VDD at
``u_search.u_luma_next_bank0.u_macro`` (187.1, 125.1 um), whose nearest VDD
bumps stand at x = 159.26 and 180.86 um in other rows, and VSS at
``u_filter.u_vector_backward.u_macro`` (187.1, 22.9 um), whose row has its
nearest VSS bump at x = 156.06 um. The west SRAMs, near bumps of both
rails, dropped 7.47 and 6.76 mV.

3. Grid trials, run 023
-----------------------

Five grids were laid out in full at commit 9032c81, each from synthesis on
4 threads with an uncommitted PDN_TCL, and judged by ``--only power,ir``.
Each added straps halfway between release 1.0's, at the same width, which
halves the pitch.

=====  =========================================  =======  =======  =========  ===========
Grid   Added straps                               VDD mV   VSS mV   Power mW   Global route
=====  =========================================  =======  =======  =========  ===========
022    none (release 1.0's grid)                  8.96     10.57    86.7       +21.4 ps
A      core M6                                    8.84     10.10    86.6       +19.8 ps
B      core M6, SRAM M6                           8.23     9.52     87.2       +37.2 ps
C      core M6, SRAM M6, SRAM M5                  7.92     9.26     86.7       +49.2 ps
D      core M6, SRAM M6, core M5                  8.12     9.37     86.7       +36.0 ps
E      core M6, SRAM M6, SRAM M5, core M5         7.81     9.12     86.6       +22.2 ps
=====  =========================================  =======  =======  =========  ===========

The drop gathers in the SRAM grid: its M6 straps gave 0.6 mV on each rail
and its M5 straps another 0.3, while the core M6 gave 0.1 on VDD and 0.5
on VSS. Every trial routed with 0 violations. Grid C meets both budgets and
leaves the core M5, whose added straps would reach M2 through stacked vias
over the whole core, as they did in D and E. Commit a06f30d makes grid C
the grade's (flow/pdn_1100.tcl). The slacks of the trials come from the
flow's global route at 4 threads and only show that no grid cost timing.
