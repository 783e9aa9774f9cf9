..
   =====================================================================
   043-baseline.rst  Release 2.0 rebuilt, by cell class and hold need
   =====================================================================

=============================================
Run 043: release 2.0's baseline for 2.1
=============================================

1 Rebuild
=========

A clean clone of 0f0cfa1 (release 2.0's flow with release 2.1's lock)
built both levels from synthesis with ``make final`` and
``make grade-1100-final`` side by side, at the default eight threads, in
177 s. Both DEFs equal release 2.0's:

=================  ==============================  ==========
Level              DEF digest                      Release 2.0
=================  ==============================  ==========
``dowagiac_hdr``   1bb54d36                        run 033
``..._1100``       1834e1c5                        run 032
=================  ==============================  ==========

The 1.0 GHz level's power is that of its sign-off with --record (run 033,
build/signoff/full, same DEF). The grade's sign-off folder of run 032 no
longer exists, so ``signoff run signoff/dowagiac_hdr_1100.toml --only
parasitics,power`` ran on the rebuilt grade: 86.912 mW at TT with the
workload, 55.609 mW of it in the SRAMs (run 032: 86.9 mW).

2 Cells by class
================

``make cell-classes-figures`` (scripts/reports/cell_classes.py) sorted every
standard cell of both layouts into one class, with its area and its share of
sign-off's per-instance power at TT with the workload. Its figures are
committed as runs/043-classes-dowagiac_hdr.json and
runs/043-classes-dowagiac_hdr_1100.json, the baseline of release 2.1's
targets. The classes are summarized in the following table (count, area in
um2, power in mW).

===================================  ======================  ======================
Class                                1.0 GHz                 1100
===================================  ======================  ======================
flops, all units                     12,443  4,537  16.661   12,443  4,536  18.478
logic, all units                     38,294  4,038   4.194   37,599  4,025   4.356
clock tree                           343     80.0    5.979   371     86.5    6.758
clock gates                          3       0.8     0.005   3       0.8     0.005
hold, scan input                     3,979   301.4   0.203   3,998   305.8   0.177
hold, SRAM input                     2,041   187.5   0.221   1,782   163.2   0.206
hold, other register                 226     19.2    0.068   257     22.1    0.061
repair, scan enable tree             771     61.3    0.000   789     70.1    0.000
repair, setup and design rules       3,153   213.2   0.817   3,101   224.1   0.923
port and sync                        334     37.9    0.203   331     37.4    0.217
**standard cells without spares**    61,587  9,475   28.351  60,674  9,471   31.181
spares (apart)                       704     92.4    0.111   704     92.4    0.122
===================================  ======================  ======================

Sign-off's groups at TT give the following figures in mW.

=================  =======  =======
Group              1.0 GHz  1100
=================  =======  =======
clock              5.984    6.763
sequential         16.862   18.698
combinational      5.617    5.842
macro (SRAMs)      50.666   55.609
total              79.128   86.912
without SRAMs      28.463   31.303
=================  =======  =======

The flops draw 59% of the power outside the SRAMs and the clock tree 21%.
Every flop is clocked every cycle: 9,989 of the 12,484 registers have an
enable (their synthesis names end in ``DFFE`` or ``SDFFE``), and only the
two engine gates and the pixel gate stand in front of any. The hold buffers,
one cell in ten, draw 0.49 mW, 1.7% of it. So a lower hold buffer count
meets the cell and area targets only in part, and the power target (6%, or
1.71 mW at 1.0 GHz) needs the flops' clock power.

Hold buffers by stage are 4,858 after the tree and 1,388 more at global
routing (1.0 GHz), and 4,751 and 1,286 (1100).

3 What the hold-buffered endpoints need
=======================================

``make hold-needs`` (scripts/reports/hold_needs.tcl and .py) timed every
endpoint with a hold cell on its path at FF, on the routed DEF with
sign-off's extraction, and again at global routing as the repair saw it.
The classes are given in the following table (1.0 GHz, median with 10th and
90th percentile, ps).

=============================  ====================  =====================
Quantity                       Scan input (SI)       SRAM input
=============================  ====================  =====================
endpoints, hold cells          3,740, 4,175          702, 2,041
library hold                   7.0                   50.0
skew, capture minus launch     20.5 (18.2 to 22.4)   23.2 (20.0 to 29.6)
pessimism removal              14.3 (4.5 to 20.3)    13.3 (4.5 to 14.0)
uncertainty, repair margin     8.0, 15.0             8.0, 15.0
hold cell delay                14.7, 1 cell          46.0, 3 cells
slack without hold cells       11.7 (3.1 to 14.7)    -18.6 (-24.9 to -4.0)
estimate error                 0.1 (-1.7 to 1.7)     0.4 (-2.3 to 3.2)
estimate error, worst          10.0                  13.5
=============================  ====================  =====================

The grade gives the same picture: skew 20.2 ps on scan inputs, estimate
error 0.1 (-2.3 to 2.0) ps on scan inputs and 1.7 (-3.2 to 5.7) ps on SRAM
inputs. Almost all of the error is the wire estimate; the two timers agree
within 0.6 ps. The early derate on the SRAM data nets moves the SRAM error
by a median of -0.5 ps and up to -2.3 ps on the long nets.

4 Levers chosen
===============

* Scan inputs. A flop's output drives the next flop's scan input directly,
  and the hop carries the skew between two leaves (20 ps) plus the 15 ps
  margin against 7 ps of library hold. Ordering each chain by leaf removes
  the skew, and a margin derived from the 2 ps error of short nets removes
  most of the rest.
* SRAM inputs. Each needs three cells for 46 ps; the 50 ps library hold is
  fixed, so the lever is an earlier SRAM clock within the skew limit, with
  the proportional derate kept for the long nets' error.
* Power. The flops' clock is the cause, so their enables become clock gates
  in synthesis. The tree's buffer sizes follow the gated tree.

5 Not checked here
==================

The grade's hold-needs report ran on build/1100's databases of the same DEF
(digest 1834e1c5). The report covers only endpoints with hold cells; the
grade's worst hold endpoint (wd_in[63] of u_luma_next_bank0, +9.86 ps) has
none.
