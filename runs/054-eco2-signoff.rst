..
   =====================================================================
   054-eco2-signoff.rst  Sign-off of both ECO 2 levels, and CI
   =====================================================================

=====================================================
Runs 052 to 055: CI and the ECO 2 sign-offs
=====================================================

1 CI
====

Run 052: ``.ci/run`` from a clean clone of 49e51ab with an empty HOME
passed in 19 min 50 s (1,190 s), beside two ECO sign-offs. It adds ECO 2's
patched sources, the patched bench with its faults and the generator on the
placed layout to the runs of release 2.1:

::

    ECO 2 cases: PASS, 12 cases of release 2.1 byte-identical, malformed unchanged,
      occluded blocks blended: malformed 0, blend_frames 17, blend_queue 10, blend_reset 6
    ECO 2 bench: PASS, 12 runs passed, simulation 10.5 s, occluded blocks blended:
      blend_frames 17, blend_queue 10, blend_reset 6
    ECO 2 bench faults: PASS, each of the 3 faults and the bad case fails
    Expected failure: Spare map: STOP, u_demux.hunting$_SDFFE_PP1P_: no clock gate
      enable on its clock (no driver), and its hold-mux select is not taken from logic
      that synthesis merged; stop

2 First sign-off, reset inverted
================================

Run 053 was the first full sign-off of ``dowagiac_hdr_eco2``, on the
layouts of run 051. Its equivalence failed on the four new registers:

::

    FAIL  equiv        5 of 6 items passed, 1104 s
            fail registers: 4 of 12488 registers' next states differ from the
            synthesised netlist: u_demux.header_blend, u_merge.queue_blend[0],
            u_merge.queue_blend[1], u_merge.queue_blend[2]

The description named the value of ``rst_n_q`` as the reset, while the
block's reset is its complement (the QN of that flop), so each flag's NOR2
held it clear outside reset. The description now reads ``~rst_n``, and
both grades were mapped, routed, extracted and given views again (commit
a01032f). The grade's run was stopped.

3 Sign-off with --record
========================

Runs 054 (``dowagiac_hdr_eco2``, 2,999 s) and 055
(``dowagiac_hdr_1100_eco2``, 2,914 s) ran side by side on the layouts of
a01032f (DEF digests a313e047 and f791fc21). Both passed 30 checks and
failed only their goals:

::

    SIGNOFF FAIL dowagiac_hdr_eco2 (not signed off): 30 passed; failed: goals;
      not applicable: antenna, levels, record
    FAIL  goals        5 of 7 items passed, 0 s
            fail cells_added: 22 (at most 0)
            fail cells_removed: 22 (at most 0)

The frozen check counts cells by instance name, so each of the 22 spares
that the ECO renames in place counts once as removed and once as added. Its
``base_layers`` item, which passed, holds the same cells in the same
places, so no cell came or went. The goals were bound to exactly 22 in
6de0536, and ``signoff run signoff/dowagiac_hdr_eco2.toml --only
frozen,goals`` then passed the four cell-count goals (the other three goals
need figures that the partial run does not measure). The record check
wrote 13 figures a level into runs/signoff.csv. The fault
``no_occlusion_gate`` (the netlist without the gate) failed the
equivalence at both levels (faults 1 of 1) by a difference, not an
undecided point; the points file of each faulted copy holds one line,
``differs registers u_merge.occluded_1``, and that of the clean copy none.
The equivalence of the ECO netlists passed 6 of 6 items.

The main figures are given in the following table beside release 2.1's
(runs 045 and 046).

=================================  =====================  =====================  =====================  =====================
Figure                             1.0 GHz, 2.1           1.0 GHz, ECO 2         1100, 2.1              1100, ECO 2
=================================  =====================  =====================  =====================  =====================
setup at SS, TT, FF, func          +40.5, +231.3, +291.2  +40.4, +231.2, +291.2  +38.5, +165.9, +224.5  +38.6, +165.6, +224.5
hold at SS, TT, FF                 +25.5, +16.5, +8.6     +25.7, +16.5, +8.6     +28.4, +16.1, +9.3     +28.5, +16.1, +9.3
setup at SS, shift                 +6,539                 +6,540                 +6,597                 +6,597
cells moved, resized               --                     0, 0                   --                     0, 0
nets rerouted                      --                     51                     --                     59
wire length                        400,932 um             401,822 um             392,962 um             393,901 um
power at TT                        70.979 mW              70.980 mW              77.733 mW              77.734 mW
static drop, VSS                   8.02 mV                8.02 mV                8.81 mV                8.81 mV
DRC stock markers, not judged      92,165                 92,170                 90,190                 90,214
mutants, all and control           27 of 30, 19 of 20     27 of 30, 19 of 20     27 of 30, 19 of 20     27 of 30, 19 of 20
coverage, lines and branches       98.8%, 97.5%           98.8%, 97.5%           98.8%, 97.5%           98.8%, 97.5%
rtl points on random cycles        --                     350 of 38,300          --                     348 of 38,300
=================================  =====================  =====================  =====================  =====================

The four mutants that survive at each ECO level are those of release 2.1
(a constant bit of the vector filter's queue height, the SAD engine's
refill pair and ``s2_valid``, and the interpolator's tile room).

4 Own checks of the 1.0 GHz ECO level
=====================================

The own checks of release 2.1 ran on the 1.0 GHz ECO layout with its
sign-off report (``make eco2-own-checks eco2-views-checks``, then the spare
checks of ``eco2-rest``):

::

    Scan flops: PASS, 12488 registers on the chains, 84 spare flops off them (rule spare_c*)
    Scan shift: PASS, 16 chains, 12488 stages, 12520 bits shifted through
    Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
    Reset X check: PASS, control outputs known in 80 cycles after reset, 14 beats accepted
    Clock tree slow: PASS, insertion 285.2 ps, skew 76.2 ps, 13209 sinks (limits 350 and 80 ps)
    Model SS: PASS, worst difference 1.14 ps within 10 ps      (no driver; BUFx4: 2.57 ps)
    Hand-off SDC func SS: PASS, worst difference 0.239 ps within 2 ps   (worst of six: 0.362 ps)
    Abutment SS: PASS, setup +374.8 ps, hold +252.8 ps       (FF: hold +119.5 ps)
    IR drop VDD: PASS, 7.11 mV within the budget of 8.20 mV
    Spare clusters: PASS, 44 clusters of 16 cells (range 35 to 60), 682 spares left and 22 taken
    Spare reach: PASS, every type within 30 um of every standard cell, clusters as built
    Long run: PASS, 3 frames of 128 x 96 blocks, 16328607 cycles

``make eco2-checks`` gave the LEF byte-identical, the pin order equal, the
committed edit lists current and the mask list ``M2 V1 V2 M3 V3 M4 V4 M5
V5 M6 V6 M7``, and every bad input failed. The port-chain rule read 10
ports over, the same ports and lengths as release 2.1's layout.

The class report of ``eco2-rest`` then synthesized the patched RTL into the
base build and started its layout again, through the global-route DEF that
``cell-classes`` made from the flow's rules under the ECO's sources. It was
stopped at placement, no file of either layout was overwritten but the
base build's early stages, and commit bae3189 keeps the ECO's class report
to reading the DEFs. The class report and the grade's own checks come from
the release run (run 056).

5 Own checks of the grade's ECO level
=====================================

With that fix, ``make grade-1100-eco2-own-checks grade-1100-eco2-views-checks
grade-1100-eco2-rest`` ran on the grade's ECO layout and its sign-off
report, and every own check passed or failed on its bad input as expected:

::

    Scan shift: PASS, 16 chains, 12488 stages, 12520 bits shifted through
    Clock tree slow: PASS, insertion 269.5 ps, skew 69.7 ps, 13209 sinks (limits 350 and 80 ps)
    Model SS: PASS, worst difference 0.78 ps within 10 ps      (BUFx4: 1.65, 1.22, 1.20 ps)
    Hand-off SDC func TT: PASS, worst difference 0.275 ps within 2 ps   (worst of six)
    Abutment FF: PASS, setup +596.0 ps, hold +126.8 ps       (SS: setup +321.5 ps)
    IR drop VDD: PASS, 7.82 mV within the budget of 8.20 mV
    Spare clusters: PASS, 44 clusters of 16 cells (range 35 to 60), 682 spares left and 22 taken
    Cell classes: PASS, 47037 cells in 27 classes
    Port chains: 5 ports over the rule, 0 chains not followed
    Own check port-chains: OPEN, listed in signoff/pending
    ECO 2 LEF: PASS, build/1100/eco2/views/dowagiac_hdr.lef is byte-identical to build/1100/views/dowagiac_hdr.lef
    Mask list: PASS, 12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The class report read the base's DEFs and built nothing.
