..
   =====================================================================
   030-sram-hold.rst  Hold into the SRAM data inputs, runs 030 and 031
   =====================================================================

========================================
Runs 030 and 031: SRAM input hold
========================================

The 1.0 GHz layout with spare cells (runs 028 and 029) signed off at +5.1 ps
of hold at FF into ``u_filter.u_vector_backward.u_macro/wd_in[63]``, under
the 6 ps that the hold budget keeps for a top's flat timing (Dowagiac-HDR
Specification, section 7.1). Release 1.1 had +10.2 ps there (run 019). The
path is a write data register, one inverter and 20 fF of wire into the SRAM
pin::

  u_filter.u_vector_backward.write_data_q[63]$_DFF_P_/QN   0.1733
  _054745_/Y (INVx3_ASAP7_75t_R)                          0.1969
  u_filter.u_vector_backward.u_macro/wd_in[63]             0.2159   arrival
  library hold time 50 ps, uncertainty 8 ps                0.2107   required
  slack (MET)                                              0.0051

Only one SRAM input was under 20 ps at FF; the next were +8.0 and +11.1 ps.
Global routing's repair had left every endpoint at +15.0 ps or more, so the
estimate had overstated this net's delay by about 10 ps. Timed on the final
DEF in openroad, the placement estimate put 52 ps on the wire where
extraction put 18 ps.

1 Run 030: hold uncertainty at the SRAM clock pins
==================================================

The layout constraints gave the eight SRAM clock pins 18 ps of hold
uncertainty in place of 8 ps, for repair alone. openroad showed that the
pin uncertainty reaches the check (the slack of the path above fell from
+5.14 to -4.86 ps), and the flow wrote it into 4_cts.sdc. The layout was
rebuilt from the tree on, and sign-off's slack check read:

======================  =====================  =====================
Figure                  Run 029                Run 030
======================  =====================  =====================
setup SS, TT, FF        +41.7, +209.8, +281.8  +79.1, +242.8, +303.4
hold SS, TT, FF         +29.7, +21.7, +5.1     +27.9, +21.2, +4.8
======================  =====================  =====================

The next SRAM inputs rose above 12 ps, but the same path stayed at +4.8 ps:
global routing still estimated it well above the repair target, so repair
did not touch it.

2 Run 031: early net derate on the SRAM data nets
=================================================

The pin uncertainty was replaced by an early net derate of 0.5 on every net
into an SRAM data input (constraints/dowagiac_hdr.layout.sdc, commit
b52ec40), which takes the estimate's excess off the hold of exactly these
nets. Sign-off times the functional constraints, which do not hold it.
Global routing's repair inserted 1,256 hold buffers (1,219 in run 030), and
the slack check read:

======================  =====================  =====================
Figure                  Run 029                Run 031
======================  =====================  =====================
setup SS, TT, FF        +41.7, +209.8, +281.8  +41.0, +209.7, +283.3
hold SS, TT, FF         +29.7, +21.7, +5.1     +29.3, +21.4, +6.6
shift setup SS          +6,525                 +6,529
======================  =====================  =====================

The worst hold at FF is now +6.6 ps into
``u_search.u_luma_prev_bank0.u_macro/wd_in[52]``, 0.6 ps above the budget.
Speed grade 1100, at +9.9 ps (run 029), keeps release 1.2's constraints.
