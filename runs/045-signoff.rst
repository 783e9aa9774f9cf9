..
   =====================================================================
   045-signoff.rst  Release 2.1 signed off at both levels
   =====================================================================

=============================================
Runs 045 and 046: release 2.1's sign-off
=============================================

1 Runs
======

Main's build of commit 81fc384 rebuilt both levels from synthesis with the
release 2.1 settings and reproduced the DEFs of trials f1 and f1g of run
044 (digests 377a8800 and 801b8aec). Each level was extracted with
``signoff run ... --only parasitics``, its views were built from that
extraction and copied into views/ and views/1100/, and the full sign-off
ran with --record. The own checks, the long run, the view checks, the slot,
IR and spare checks, the class report and the port-chain rule followed.

The first attempts ran beside a third job, and the OOM killer stopped the
1.0 GHz sign-off during its crossings check and the layout tool inside the
grade's routing check (``openroad exited with -9``). Both were run again
whole, one beside the other and nothing else:

::

    SIGNOFF PASS dowagiac_hdr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS dowagiac_hdr_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record

2 Targets
=========

The class report (``make cell-classes``) judged release 2.1's targets
against ``runs/043-classes-*.json``:

::

    1.0 GHz                                      value      bound
      hold buffers                               1790.000   3123.000  at most halfmet
      standard cells without spares             45180.000  58507.650  5% fewer    met
      standard-cell area without spares, um2     8137.244   9190.993  3% less     met
      power without SRAMs at TT, mW                20.330     26.755  6% lower    met
      SRAM power at TT, mW                         50.649     50.666  not higher  met
    1100
      hold buffers                               1784.000   3018.500  at most halfmet
      standard cells without spares             46333.000  57640.300  5% fewer    met
      standard-cell area without spares, um2     8171.551   9186.962  3% less     met
      power without SRAMs at TT, mW                22.146     29.425  6% lower    met
      SRAM power at TT, mW                         55.587     55.609  not higher  met

The cells by family, beside run 043, are given in the following table
(count, area in um2, power at TT in mW).

=============================  ======================  ======================  ======================  ======================
Family                         2.0, 1.0 GHz            2.1, 1.0 GHz            2.0, 1100               2.1, 1100
=============================  ======================  ======================  ======================  ======================
flops                          12,443  4,537  16.661   12,443  4,536  10.364   12,443  4,536  18.478   12,443  4,536  11.023
logic                          38,294  4,038   4.194   25,877  2,869   3.371   37,599  4,025   4.356   27,334  2,923   4.060
clock tree                     343     80.0    5.979   1,046   132.6   4.831   371     86.5    6.758   1,018   135.0   5.171
clock gates                    3       0.8     0.005   629     165.1   0.516   3       0.8     0.005   629     165.1   0.604
hold buffers                   6,246   508.1   0.492   1,790   148.2   0.182   6,037   491.1   0.444   1,784   144.2   0.207
repair, scan enable tree       771     61.3    0.000   472     55.1    0.000   789     70.1    0.000   700     69.4    0.000
repair, setup and design       3,153   213.2   0.817   2,584   193.7   0.734   3,101   224.1   0.923   2,097   162.0   0.745
port and sync                  334     37.9    0.203   339     37.7    0.222   331     37.4    0.217   328     36.9    0.215
**without spares**             61,587  9,475   28.351  45,180  8,137   20.220  60,674  9,471   31.181  46,333  8,172   22.025
=============================  ======================  ======================  ======================  ======================

The hold buffers by class and stage are given in the following table.

==============================  ============  ============  ============  ============
Class or stage                  2.0, 1.0 GHz  2.1, 1.0 GHz  2.0, 1100     2.1, 1100
==============================  ============  ============  ============  ============
scan input                      3,979         632           3,998         785
SRAM input                      2,041         690           1,782         588
other register                  226           421           257           399
output port                     0             47            0             12
after the tree                  4,858         1,272         4,751         1,249
added at global routing         1,388         518           1,286         535
==============================  ============  ============  ============  ============

The port-chain rule missed: 10 ports at 1.0 GHz and 5 in the grade are
more than 20 um over Manhattan, against 19 and 18 in release 2.0:

::

    Port chains: FAIL, s_axis_tvalid is 66.7 um over Manhattan to u_demux.s_axis_tready$_SDFF_PP0_ (path 137.9 um, Manhattan 71.2 um, wire detour -0.4 um)
    Port chains: FAIL, m_axis_tready is 49.3 um over Manhattan to clockgate$_63 (path 58.6 um, Manhattan 9.3 um, wire detour 16.5 um)
    Port chains: FAIL, sync_out[22] is 42.3 um over Manhattan to sync_q\[22\]$_DFF_P_ (path 234.0 um, Manhattan 191.7 um, wire detour 42.4 um)
    Port chains: 10 ports over the rule, 0 chains not followed

Six of the ten at 1.0 GHz and four of the five in the grade are
``sync_out`` nets that the router takes around the raw SRAMs on their way
from the west edge's sync registers to the east edge. The rest pass through
gates that other logic shares (the demultiplexer's input selects, and the
enable cone of a clock gate behind ``m_axis_tready``), which the port hook
leaves where placement put them. A length bound on the chain nets at global
routing (trial pr1 of run 044) left 9 and 3 ports over and one router
violation, and holding them to M5 to M7 (trial pl1) left 16 ports over at
1.0 GHz; both were dropped.

3 Figures
=========

The other figures of both levels, beside release 2.0's, are given in the
following table. Slack is sign-off's, in ps; hold at FF is held to 6 ps.

=====================================  ===================  ===================  ===================  ===================
Figure                                 2.0, 1.0 GHz (033)   2.1, 1.0 GHz (045)   2.0, 1100 (032)      2.1, 1100 (046)
=====================================  ===================  ===================  ===================  ===================
setup at SS, TT, FF                    +37.6, +191.0,       +40.5, +231.3,       +32.5, +155.9,       +38.5, +165.9,
                                       +269.1               +291.2               +216.3               +224.5
hold at SS, TT, FF                     +30.0, +19.8, +13.0  +25.5, +16.5, +8.6   +30.3, +20.2, +9.9   +28.4, +16.1, +9.3
setup at SS, shift                     +6,499               +6,539               +6,595               +6,597
power at TT, total and SRAMs, mW       79.13, 50.67         70.98, 50.65         86.91, 55.61         77.73, 55.59
workload energy, nJ                    3,673.9              3,295.6              3,672.1              3,284.3
static drop VDD, VSS, mV               7.22, 8.43           7.11, 8.02           7.93, 9.27           7.82, 8.81
Vt mix RVT, LVT, SLVT                  68.0, 29.9, 2.2%     58.3, 38.1, 3.7%     67.8, 29.3, 2.9%     56.8, 37.1, 6.1%
utilization of the core                60.1%                55.3%                60.1%                55.4%
cells with spares                      62,291               45,884               61,378               47,037
insertion, skew at SS                  268.9, 25.9          285.4, 76.7          263.9, 17.5          269.4, 69.7
Liberty to flat, no driver             1.22, 0.59, 0.51     1.14, 0.53, 0.49     0.85, 0.56, 0.57     0.78, 0.48, 0.50
Liberty to flat, BUFx4 driver          5.33, 4.91, 3.46     2.57, 1.66, 1.72     1.95, 1.46, 1.45     1.64, 1.22, 1.20
hand-off SDC, func and shift           0.21, 0.33, 0.13     0.10, 0.22, 0.17     0.25, 0.91, 0.14     0.30, 0.06, 0.06
abutment, setup SS, hold FF            +283.7, +125.8       +374.8, +119.5       +313.8, +119.4       +321.5, +126.8
spare reach, worst                     26.81 (TIELO)        27.54 (AO32)         27.51 (AOI22)        27.35 (AOI22)
mutants, default draw                  27 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20   27 of 30, 19 of 20
DRC judged, LVS                        0, clean             0, clean             0, clean             0, clean
=====================================  ===================  ===================  ===================  ===================

Each level's LEF is byte-identical to release 1.0's and its 317 pins are
equal (``make slot-checks``), and both levels keep the 44 spare clusters of
16 cells. The skew of the own clock check includes the SRAM clock pins,
which the SRAM level clocks 44.1 ps (1.0 GHz) and 39.4 ps (1100) before
the earliest flop at SS (specification, section 7.1). Sign-off's own
clocks check, which times the registers on port paths, passed.

4 Worst paths by class
======================

``make worst-paths`` and ``make grade-1100-worst-paths`` timed both final
DEFs with sign-off's extraction. The worst setup path of each class at SS
is given in the following table (ps; release 2.0's from runs 033 and 032).

==========================  ============  ============  ============  ============
Class                       2.0, 1.0 GHz  2.1, 1.0 GHz  2.0, 1100     2.1, 1100
==========================  ============  ============  ============  ============
merge                       +39.8         +40.5         +32.5         +38.5
SAD engine                  +56.9         +44.9         +42.9         +38.8
window broadcast            +67.2         +67.6         +50.6         +44.3
vector filter               +37.6         +53.5         +39.0         +58.0
port                        +49.4         +116.7        +41.7         +55.8
window SRAM wrapper         +63.7         +66.6         +42.6         +123.1
motion search               +91.0         +71.5         +88.7         +100.0
best update                 +87.6         +86.7         +78.5         +90.7
stream demux                +99.1         +83.0         +110.7        +118.4
window read                 +103.1        +120.4        +87.8         +102.7
interpolator                +123.5        +133.8        +118.8        +70.7
==========================  ============  ============  ============  ============

5 Setup of speed grade 1100 against release 1.2
================================================

Release 1.2 was rebuilt from its commit 9ed2abc in a clone (``make
grade-1100-final``), which gave its DEF of run 025 again (digest
a68abf38), extracted with ``signoff run ... --only parasitics`` and timed
with ``make grade-1100-worst-paths`` (setup +62.4 ps at SS, as run 025).
scripts/reports/compare_paths.py then set release 2.1's worst setup
endpoints of the grade (run 046) beside the same registers of release 1.2.
Its output, in ps at SS, reads:

::

    Endpoint                                                      Base     New  Change  Launch    Data    Wire Required   Cells
    u_merge.scaled_high_2[17]/D                                   88.0    38.5   -49.5    +2.8   +50.4    -0.1     +3.7  23/19
    u_search.gen_engine[1].u_engine.row_sum[20]/D                127.1    38.8   -88.2    -1.2   +87.9    -1.1     -1.6  11/14
    u_search.gen_engine[0].u_engine.s3_cost[13]/D                 73.6    43.3   -30.4   -10.3   +27.3    -0.2    -13.3  18/16
    u_merge.blend_high_4[26]/D                                   134.4    44.1   -90.2    +1.7   +92.1    +0.4     +3.6  21/25
    u_search.gen_engine[0].u_engine.difference[135]/D            133.4    44.3   -89.1   -11.5   +91.0    +1.4     -9.7  17/18

    Endpoints under 80 ps in the new layout: 60; median change of slack -70.6, launch +1.7, data +57.8 (wire +0.2), required -8.2, cells on the path +1.0

The loss lies in the cells of the data paths: the same registers are
reached through about as many cells (one more at the median), their wire
delay is unchanged, and the clock arrives within a few picoseconds of
release 1.2's at both ends. The
cells on these paths are slower, which follows from how the repair sized
them in each build, and not mainly from logic depth, wiring or the clock
tree.
Release 2.0 stood 29.9 ps below release 1.2 and release 2.1 stands 23.9 ps
below it (+38.5 against +62.4 ps). The worst paths of both releases are
the merge and SAD engine arithmetic; no single change between the releases
was isolated by a run.

6 Not checked here
==================

The mutant draws of seeds 2 and 3 ran afterwards (run 049, ``make
mutant-draws``, 883 s): 26 of 30 and 19 of 20 at each seed, as in run 037.
The release runs of both configurations are run 047.
