..
   =====================================================================
   029-first-builds.rst  First builds of both levels of release 2.0, run 029
   =====================================================================

========================================
Run 029: First builds of release 2.0
========================================

This run built both levels of release 2.0 from synthesis of rtl/ at commit
654d48c, the 1.0 GHz level with release 1.0's settings and speed grade 1100
with release 1.2's, each with the spare clusters, by ``make final`` and
``make grade-1100-final`` on 4 threads each, side by side (7 minutes each).
The worst paths of each placed layout were then read by class with
``make placed-paths`` and ``make grade-1100-placed-paths`` (estimated wires,
ideal clocks, scan flops, clock gates, 5% OCV and uncertainty in), and the
grade's routed layout was timed by ``signoff run
signoff/dowagiac_hdr_1100.toml --only slack``.

1 Netlists and layouts
======================

The synthesized netlist of the 1.0 GHz level is byte-identical to run 028's,
which synthesized release 1.1's RTL, and so is its final DEF (digest
5db973ba). The change of the demultiplexer's header table to one process
(commit 37e3358) thus changes no cell. Both levels placed 44 clusters with
704 spare cells and stitched 12,484 flops, leaving 88 spare flops out.
Moving clock_root into flow/clock_root.tcl (0bcd3ba) reran the tree stage
of both levels and gave the same DEF digests (5db973ba, 1834e1c5).

2 Worst paths by class after placement
======================================

The worst setup slack of each class at SS on the placed layouts is given in
the following table, beside the signed-off layouts of run 013 (release 1.0)
and run 025 (release 1.2, whose classes are those of runs/024). Placement
figures carry estimated wires and ideal clocks, so they are lower than
routed and extracted ones by tens of picoseconds, as in run 022.

==========================  ===========  ============  ===========  ===========
Class                       1.0 GHz,     Run 013,      1100,        Run 025,
                            placed, ps   signed, ps    placed, ps   signed, ps
==========================  ===========  ============  ===========  ===========
merge                       +37.4        +43.8         -18.1        +63.3
SAD engine                  +51.3        +51.1         +2.3         +62.4
window broadcast            +57.7        +63.3         +55.8        +64.8
window SRAM wrapper         +82.7        +54.7         +46.6        +120.6
port                        +94.1        (above 73)    +53.2        +71.0
best update                 +118.4       (above 73)    +74.6        +86.8
vector filter               +16.5        (above 73)    -14.0        +120.8
stream demux                +148.2       (above 73)    +90.8        +122.4
window read                 +188.3       (above 73)    +121.4       +123.3
==========================  ===========  ============  ===========  ===========

The classes keep their order. The merge and the vector filter are the
lowest at placement in both levels, as in release 1.2's first trial, and
the tree and repair raise them. No class was judged to need a change of
settings before routing, so both levels were routed with their release's
settings.

3 Grade timing
==============

Sign-off's slack check of the grade's routed layout read setup +32.5,
+155.9 and +216.3 ps at SS, TT and FF, hold +30.3, +20.2 and +9.9 ps, and
shift setup +6,594.8 ps. Setup at SS is 29.9 ps below run 025. The full
sign-off (run 032) lists its worst paths.
