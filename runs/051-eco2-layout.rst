..
   =====================================================================
   051-eco2-layout.rst  ECO 2 mapped onto both grades, metal only
   =====================================================================

=================================================
Run 051: ECO 2 layouts of both grades
=================================================

1 Mapping
=========

The generator (eco/eco2/spare_map.py, eco/README.rst, section 4.3) mapped
eco/eco2/blend_occluded.eco onto release 2.1's routed databases (DEF
377a8800 and 801b8aec). Every tap was found at a clock gate of synthesis,
under the same gate names at both grades and other net names, as the
following table gives.

=============  ===================================  ==============  ==============
Tap            Found at                             1.0 GHz net     1100 net
=============  ===================================  ==============  ==============
en_header      ENA of ``clockgate$_144``            ``_15504_``     ``_15109_``
en_queue0      ENA of ``clockgate$_10``             ``_14495_``     ``_14556_``
en_queue1      ENA of ``clockgate$_22``             ``_14541_``     ``_14562_``
en_queue2      ENA of ``clockgate$_34``             ``_14543_``     ``_14565_``
bit49          QN of ``u_demux.head_data[49]``      ``_10725_``     ``_10725_``
reset          QN of ``rst_n_q`` and its tree       55 nets         42 nets
head0, head1   QN of ``u_merge.queue_head[0..1]``   ``_00127_/8_``  ``_00127_/8_``
occluded       D of ``u_merge.occluded_1``          ``net7715``     ``_38384_``
=============  ===================================  ==============  ==============

Each grade takes 22 spares: 6 INVx2, 1 BUFx2, 4 NOR2, 1 XOR2, 1 AO32, 5
OA332 and 4 SDFH (eco/eco2/spares_1000.txt and spares_1100.txt). The
clusters are c05, c24, c25, c29 and c35 at 1.0 GHz and c05, c11, c25, c29
and c35 in the grade, all around the merge (doc/images/placed_eco2.png and
placed_1100_eco2.png).

2 Stage
=======

eco/metal.tcl applied the lists in about a minute a grade. The router left
no violation and no antenna fault:

::

    1.0 GHz  ECO metal route: 50 nets to route, 0 named by reroute lines
             ECO metal router: 0 violations, 0 of 50 nets without wires
             ECO metal antennas: 0 nets
    1100     ECO metal route: 51 nets to route, 0 named by reroute lines
             ECO metal router: 0 violations, 0 of 51 nets without wires
             ECO metal antennas: 0 nets

The final DEFs are 822884da (1.0 GHz) and 47588c69 (1100).

3 Scan link and hold
====================

The first list put each spare flop behind the nearest flop of a short
chain, with a plain QN-to-SI link, preferring the flop's own clock leaf.
Sign-off's slack group (``--only frozen,slack``) passed, but the worst hold
at FF at 1.0 GHz fell from release 2.1's +8.6 ps to +5.9 ps, below the
6 ps of the specification, section 7.1:

::

    Startpoint: u_search.gen_engine[1].u_engine.s3_length[2]$_DFF_P_
    Endpoint: u_merge.queue_blend[2]$_SDFFE_PP0P_
                                            0.0059   slack (MET)

No flop on a short chain shared the spare's leaf, so its scan input came
from another leaf. The generator now places a taken flop on the leaf of the
flop before or after it, keeping the old link's hold buffers on the far
side, and gives the scan input a spare buffer where neither neighbour
shares its leaf (``queue_blend[2]`` at both grades). The second layouts
gave the following figures, all corners and both modes.

=========================  =================  ================  ==============
Figure                     Release 2.1        ECO 2, first      ECO 2, final
=========================  =================  ================  ==============
1.0 GHz setup / hold       +40.5 / +8.6 ps    +40.1 / +5.9 ps   +40.3 / +8.6 ps
1100 setup / hold          +38.5 / +9.3 ps    +38.5 / +9.3 ps   +38.5 / +9.3 ps
=========================  =================  ================  ==============

4 Frozen items
==============

Without an ``except`` list, the frozen clock tree failed on the renamed
spare flops, as finding K3 expected:

::

    FAIL  frozen       5 of 6 items passed, 168 s
            fail clock_tree: 8 changes: spare_c05_sdfh_0 (removed), spare_c05_sdfh_1 (removed),
            spare_c29_sdfh_0 (removed), spare_c29_sdfh_1 (removed),
            u_demux.header_blend$_SDFFE_PP0P_ (added) and 3 more

With the four spare names and the two register patterns listed, frozen
passed 7 of 7 items at both grades (``note: clock_tree: frozen.except
allows 8 changes``).

5 Equivalence by the Makefile's recipe
======================================

The Makefile's recipe, which proves the placed netlist in CI, was run on
the first 1.0 GHz ECO netlist against the patched RTL. It ended with no
answer after 18 minutes:

::

    diagnosis: 7876 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The bad netlist without the occlusion gate ran beside it and was stopped
after 18 minutes without an answer. The cause was not isolated. The routed
netlists rest on sign-off's equiv and rtl checks instead, and the bad
netlist became a ``[[fault]]`` of each ECO configuration.

6 Mask list and dry run
=======================

``make mask-list`` on the final GDS of each grade against release 2.1's
gave the same list at both grades, with no base layer:

::

    Mask list: PASS, 12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

An independent whole-layer XOR of every layer found the same 12 layers and
the same areas. ``make eco-dry-run-grades`` ran the ECO dry run on release
2.1's databases of both grades: both passed, and the six bad inputs
stopped with ECO-0007 to ECO-0012. The mask list's bad inputs (a poly
square, a removed OA332, an unknown layer, a missing file) each failed.

7 Later finding
===============

The layouts of this run took the reset with the wrong polarity: the
description named ``rst_n_q``'s value where the block's reset is its
complement, so every flag was held clear outside reset. Sign-off's
equivalence found it in run 053 (runs/054-eco2-signoff.rst). The figures
above are of those layouts; the corrected layouts differ in the four NOR2
inputs and their routes, and runs 054 and 055 give their figures.
