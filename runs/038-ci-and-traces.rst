..
   =====================================================================
   038-ci-and-traces.rst  CI time and two traces on release 2.0
   =====================================================================

=================================================
Runs 038, 039, 041 and 042: CI, and two traces
=================================================

1 CI time
=========

CI ran ``.ci/run`` from clean clones with an empty HOME. Run 038 took
commit 2cdeb98, which runs every step one after another, and passed in
22 min 6 s. The RTL proof and its two bad inputs took 5.5 minutes of it, and
the two levels' early sign-off 4.4 minutes each. Commit efce0ac runs the
proof beside its bad inputs and the two early sign-offs side by side
(``make -j2``, output kept per target), and run 039 passed on it in
16 min 35 s, beside other work on the machine. The steps are unchanged.

========  =======  ===========  =================
Run       Commit   Wall time    CPU time (user)
========  =======  ===========  =================
038       2cdeb98  22 min 6 s   70 min 53 s
039       efce0ac  16 min 35 s  74 min 33 s
041       c0ab528  15 min 15 s  68 min 56 s
042       7d15add  15 min 45 s  73 min 3 s
========  =======  ===========  =================

Runs 041 and 042 took the commits that added the metal-only ECO stage and
then shared its equivalence recipe with the Makefile's ``equiv`` target.

An earlier CI run on 2cdeb98 stopped after 44 s, because the
disk was full (``No space left on device`` while the bench compiled). Old
build folders were removed, which left 83 GB free.

2 Driven model difference of the 1.0 GHz level
===============================================

The BUFx4-driven comparison of the 1.0 GHz models with flat timing gave
5.33, 4.91 and 3.46 ps at SS, TT and FF (run 033's views), against 1.95,
1.46 and 1.45 ps for speed grade 1100. The rows of flat and model timing that
``make views-check-driven`` wrote for run 033's views (build/views/driven)
were compared port by port, and the worst four differences at every corner
are the setup and hold checks of ``sync_in[9]`` and ``sync_in[11]``. The
next port differs by 2.9 ps or less.

``make port-nets`` (scripts/reports/port_nets.py) lists the longest routed
port nets of the final DEF with their cells, and ``make port-nets-bad``
shows it refusing a DEF without nets and one with a port net's wiring cut.
On run 033's DEF (digest 1bb54d36) these two port nets are each about
115 um of routed wire, against 4 to 6 um for ``sync_in[8]`` and
``sync_in[10]``. The cells from the pin to the first
synchronizer stage of ``sync_in[9]`` are given in the following table, from
the signed-off DEF. The pin is at x = 0.05 um, y = 59.4 um.

===========================  ==========  ===============
Cell                         Type        Place, um
===========================  ==========  ===============
load_slew5127                BUFx2       84.0, 86.7
rebuffer5279                 INVx1       40.5, 86.4
rebuffer5280                 INVx1       26.0, 86.9
``sync_q[9]`` (first stage)  SDFHx1      8.5, 59.7
===========================  ==========  ===============

The net runs out about 84 um and back to a register 8.5 um from its pin.
``sync_in[11]`` has the same shape. The stage databases show the cause.
Global placement's timing-driven repair put two inverters
(``rebuffer1105`` and ``rebuffer1106``) between the pin and the register.
The stitch hook after global placement then moved the synchronizer's first
stage to its pin (flow/sync_place.tcl) and the port net's single cell,
``rebuffer1105``, beside the pin (flow/port_place.tcl), and it left
``rebuffer1106`` where global placement had put it, at 85.5, 87.0 um.
Repair then added ``load_slew5127`` beside it. The repair after the tree
removed both inverters and put two new ones between the buffer and the
register, so the buffer became the port net's first cell.

Run 013 moved the single cell of every port net beside its pin, which made
the worst first cell of a ``sync_in`` net 9.4 um from its pin. The hook
still moves only the first cell, so a chain of cells between the pin and
the register is left behind. Speed grade 1100's layout (run 032, DEF
1834e1c5) has no such detour. Its longest port net that is neither the
clock nor a scan input is ``scan_en`` at 16.2 um, against 53.6 um at
1.0 GHz. Every limit holds with the detour: the models' difference is within
the 10 ps of the views' check, the port budgets and the abutment check pass,
and the synchronizers' inputs are asynchronous. The released layout was not
changed. Moving the whole single-load chain to the pin in the hook is left
to the next release. The scan inputs' nets reach 92.2 um (``scan_in[0]``,
1.0 GHz) and 79.0 um (``scan_in[15]``, grade) to the first register of a
chain. Those were not traced.

3 Grade setup against release 1.2
==================================

Speed grade 1100's setup at SS is +32.5 ps in release 2.0 (run 032) and
+62.4 ps in release 1.2 (run 025). No run traced it. Run 022 and run 025
differed only in the power grid, and their worst setup paths by class
differed by 24 to 85 ps (runs/024-grade-signoff.rst, section 3), so a loss
of 30 ps lies within the spread that a changed placement input has given
on this block. Release 2.0 adds the spare clusters to the grade's layout
inputs. Release 1.2's database is no longer on the machine, so the paths
cannot be compared by name without rebuilding release 1.2 (9ed2abc).
