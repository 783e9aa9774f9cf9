..
   =====================================================================
   056-release.rst  Release runs of 2.2 from a clean clone
   =====================================================================

=============================================
Runs 056 and 057: release 2.2 from a clean clone
=============================================

1 Make signoff
==============

Run 056: a clean clone of 1761f96, with an empty build folder and the
lock beside it, ran ``make signoff SIGNOFF_ARGS=--release`` in 56 min 49 s
(3,409 s). The recipe ran the 1.0 GHz chain and the grade's chain side by
side. Both grades were built from synthesis with release 2.1's DEF digests
(377a8800 and 801b8aec), and the 1.0 GHz level passed at the release bars:

::

    SIGNOFF PASS dowagiac_hdr: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of the 1.0 GHz level passed, every bad input failed as
expected (26), and the port-chain rule was reported as open, as finding K4
asks:

::

    Port chains: 10 ports over the rule, 0 chains not followed
    Own check port-chains: OPEN, listed in signoff/pending

Two faults stopped the rest:

- The grade's sign-off process was killed by the kernel for want of
  memory after its equivalence check, beside the 1.0 GHz sign-off and an
  own-check job on the grade's ECO layout in the main build. Its own checks
  that read the report then failed, two of their bad inputs with them. No
  figure of the grade's base level comes from this run; the same layout
  (801b8aec) passed at the release bars in run 047.
- Both ECO chains stopped before the stage: the stage's input stamp read the
  generator's chain record before the generator had written it, which a
  build with a map already present never shows. Commit 35a1a2c makes the
  stamp wait for the generator.

Two earlier starts of the same run were stopped and are not counted: the
first on 6de0536 when the class-report fault of runs/054-eco2-signoff.rst,
section 4, was found, and the second because a process of the first,
orphaned in the removed clone, wrote into the new clone's sign-off folder
(``SIGNOFF ERROR: build/signoff/full holds files that signoff did not
write``).

2 ECO levels
============

Run 057: in the same clone, after pulling 35a1a2c, ``make eco2-src`` and
then ``make eco2-signoff SIGNOFF_ARGS=--release`` and ``make
grade-1100-eco2-signoff SIGNOFF_ARGS=--release`` side by side, with nothing
else on the machine.

Both passed at the release bars, and both make targets ended with status 0
(1.0 GHz in 4,651 s, the grade in 4,399 s):

::

    SIGNOFF PASS dowagiac_hdr_eco2: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS dowagiac_hdr_1100_eco2: 32 passed; not applicable: antenna, levels
    PASS  goals        9 of 9 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       15 of 15 items passed

The clone rebuilt the ECO layouts with the digests of runs 054 and 055
(a313e047 and f791fc21), and the committed edit lists and views equalled
the build. Every own check passed at both ECO levels, every bad input
failed as expected (31 and 39 lines), and the port-chain rule was reported
as open:

::

    Spare clusters: PASS, 44 clusters of 16 cells (range 35 to 60), 682 spares left and 22 taken
    Cell classes: PASS, 45884 cells in 27 classes          (grade: 47037)
    ECO 2 LEF: PASS, build/flow/eco2/views/dowagiac_hdr.lef is byte-identical to build/views/dowagiac_hdr.lef
    Mask list: PASS, 12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    Own check port-chains: OPEN, listed in signoff/pending

3 Not done
==========

The grade's base level has no release sign-off in run 056; its layout is
that of run 047, which passed. ``make signoff`` was not run again whole
after 35a1a2c, so no single command has yet signed off all four levels
from one clean clone. The recipe runs two sign-offs side by side, and run
056 shows that a third job beside them can exhaust the memory.
