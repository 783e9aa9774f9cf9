..
   =====================================================================
   047-release.rst  Release runs of 2.1 from a clean clone, and CI
   =====================================================================

=============================================
Runs 047 and 048: release 2.1 and its CI
=============================================

1 Release run
=============

A clean clone of 9a051a5, with an empty build folder and release 2.1's
lock beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in 88 min 17 s
(5,297 s), beside other work on the machine. It built both levels from
synthesis, with the DEF digests of runs 045 and 046 (377a8800 and
801b8aec), and the sign-off command passed both configurations at the
release bars:

::

    SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dowagiac_hdr_1100: 30 passed; not applicable: frozen, antenna, levels, faults

Each record check passed 15 of 15 items against runs/signoff.csv, and the
rebuilt check held the committed views equal to the build. Every own check
passed at both levels but the port-chain rule, which failed as in runs 045
and 046 (10 and 5 ports over), so ``make signoff`` ended with status 1:

::

    Cell classes: PASS, 45884 cells in 25 classes
    Port chains: 10 ports over the rule, 0 chains not followed
    Cell classes: PASS, 47037 cells in 25 classes
    Port chains: 5 ports over the rule, 0 chains not followed

All 44 bad inputs of the own checks failed as expected, and none was
reported as not caught. The views that the clone built equal those
committed in views/ and views/1100/.

Main's build of commit 7cc20b4, which changes only a comment in
flow/config.mk after 9a051a5, rebuilt both levels with the same DEF
digests.

2 CI
====

``.ci/run`` passed from a clean clone of 7cc20b4 with an empty HOME in
17 min 48 s (run 048), beside the release run. It adds the class report's
bad input on the placed DEF and the frozen-outline bad input of the target
check to release 2.0's steps.

After the final review, ``.ci/run`` passed again from a clean clone of
281fa78 with an empty HOME in 14 min 46 s (run 050).
