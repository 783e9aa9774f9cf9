..
   =====================================================================
   037-mutant-draws.rst  Mutant draws of seeds 1, 2 and 3, run 037
   =====================================================================

========================================
Run 037: Mutant draws
========================================

The hardened bench of commit 6be0925 was judged by three mutant draws: the
default draw of sign-off's mutants check, and the draws of seeds 2 and 3
that ``make mutant-draws`` runs outside CI (16 minutes). The bars are 26 of
30 mutants over all modules and 14 of 20 in control logic. The results are
given in the following table beside release 1.1's (run 017).

=============  ================  ================  ==================
Draw           Release 1.1       Release 2.0       Survivors left
=============  ================  ================  ==================
default        26 of 30, 18/20   27 of 30, 19/20   1/23, 1/25, 1/29,
                                                   1/93
seed 2         22 of 30, 17/20   26 of 30, 19/20   2/7, 2/12, 2/14,
                                                   2/22, 2/93
seed 3         not drawn         26 of 30, 19/20   3/19, 3/26, 3/27,
                                                   3/29, 3/110
=============  ================  ================  ==================

New tests killed release 1.2's default survivors 1 and 97 and seed 2's
101 (the header that waits with three frames in flight, case
header_wait), seed 2's 2 (``header_table[21]``, every weight at 255 with a
gain of 0.5 in extremes), seed 2's 3, 17 and 24 (engine 1's reference strip
refill, exact ties at dx = -16 in edges) and seed 2's 103 (TDEST taken per
beat, malformed tiles whose later beats carry other TDEST values). Every
survivor left is listed in tb/README.rst, section 7, with why no short test
reaches it. Seeds 2 and 3 meet the bar of all modules with no margin.
