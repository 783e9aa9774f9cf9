..
   =====================================================================
   028-spare-trial.rst  Spare cells on release 1.1's RTL, run 028
   =====================================================================

========================================
Run 028: Spare-cell trial
========================================

This run built release 1.1's patched RTL (tests/formal/release_1_1/rtl) at
1.0 GHz with release 1.0's settings and the spare clusters of
flow/spare_cells.tcl, from synthesis through routing and the GDS, and judged
the logic and timing of the result before either level of release 2.0 was
built. The layout ran at commit 37e3358 with the spare flow in the work
tree, as committed in 654d48c, by::

  make BUILD=build/trial RTL_FILES="tests/formal/release_1_1/rtl/..." TOOL_THREADS=8 final
  signoff run build/trial/trial.toml --only logic,timing,gatesim --out build/signoff/trial

build/trial/trial.toml was signoff/dowagiac_hdr.toml with the files of
build/trial and a design description whose RTL is release 1.1's. The flow
took 7 minutes on 8 threads and the sign-off run 18 minutes.

1 Spares in the flow
====================

The stitch hook created the clusters after global placement and left the
spare flops off the chains. The tree builder connected the 88 spare flops
as sinks, and cts_repair.tcl then held them out of repair by name::

  Spare cells: 18 grid sites and 26 added, farthest free point 26.0 um from a cluster
  Spare cells: 704 cells in 44 clusters
  Scan stitch: 12484 flops in 16 chains, 88 spare flops left out
  Clock tree: 88 spare flops held out of repair

Global routing's repair warned that the 44 TIELO outputs hold too many pins
to be split (RSZ-9918) and left them, as their dont_touch asks. Neither
ODB-0369 nor ODB-0370 appeared (design review, B2).

2 Sign-off
==========

Every check that ran passed, with no entry for the spares in the
configuration, as the following lines of the run show::

  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    6 of 6 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 102 s
  PASS  crossings    2 of 2 items passed, 126 s
  PASS  electrical   13 of 13 items passed, 460 s
  PASS  parasitics   3 of 3 items passed, 462 s
  PASS  slack        36 of 36 items passed, 465 s
  PASS  corners      11 of 11 items passed, 466 s
  PASS  gatesim      24 of 24 items passed, 513 s
  PASS  rtl          7 of 7 items passed, 798 s
  PASS  constrained  19 of 19 items passed, 1061 s
  PASS  clocks       10 of 10 items passed, 1061 s
  PASS  sdc          20 of 20 items passed, 1062 s
  SIGNOFF PARTIAL dowagiac_hdr (not signed off): 14 passed; not applicable: frozen

The slacks beside release 1.1's (run 019) are given in the following table.

==================  =====================  =====================
Figure              Run 019, release 1.1   Run 028, spare trial
==================  =====================  =====================
setup SS, TT, FF    +43.9, +230.2, +295.6  +41.7, +209.8, +281.8
hold SS, TT, FF     +29.4, +18.9, +10.2    +29.7, +21.7, +5.1
shift setup SS      +6,550                 +6,525
==================  =====================  =====================

The hold at FF, +5.1 ps into ``u_filter.u_vector_backward.u_macro/wd_in[63]``,
meets the limit but not the 6 ps that the hold budget keeps for a top's flat
timing (Dowagiac-HDR Specification, section 7.1). Runs 030 and 031 trace it.
``make equiv`` proved the placed netlist of the trial equal to its RTL as
well.

Synthesis of release 2.0's RTL gave a netlist byte-identical to this run's
(run 029), so the trial's layout is also the first layout of the 1.0 GHz
level of release 2.0.
