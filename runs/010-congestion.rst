..
   =====================================================================
   010-congestion.rst  Global-route congestion of run 010
   =====================================================================

======================================
Run 010: Global-route congestion
======================================

.. image:: 010-congestion.png
   :alt: Global-route usage per gcell of run 010

The map shows how full global routing left each gcell of the layout signed
off in run 010 (commit 47e8898). It is read from the gcell grid that global
routing stored in 5_1_grt.odb (346 by 260 gcells of 0.57 um on M2 to M7) by
scripts/pictures/congestion_dump.tcl in the layout tool, and drawn by
scripts/pictures/congestion_map.py. ``make congestion`` redraws it, and
``make pictures`` includes it.

For each gcell and layer the router keeps every track of the layer as its
capacity. Its usage counts the global routes and also the tracks withheld for
blockages, the supply grid and the 25% adjustment of every layer, so an empty
gcell reads about 25% and a gcell at 100% has no free track. The map gives
each gcell the usage of its fuller direction, summed over M2, M4 and M6 or
over M3, M5 and M7. The macros block M1 to M4 and are drawn over their
gcells.

The fullest gcells outside the macros are given in the following table.

==================================  ==========  =======  ===============
Gcell, um                           Direction   Usage    Over capacity
==================================  ==========  =======  ===============
(145.92, 94.05) to (146.49, 94.62)  horizontal  102.9%   1 track on M4
(149.91, 92.91) to (150.48, 93.48)  horizontal  102.8%   1 track on M4
382 further gcells                  horizontal  100.0%   none
3 further gcells                    vertical    100.0%   none
==================================  ==========  =======  ===============

Of the 68,469 gcells outside the macros, 3,030 are above 90%, 2,791 of them
in the horizontal direction. The mean is 62.5%.

The router's log gives an overflow of 12,628 tracks on 7,562 gcell edges
after the first routes, and of 5 tracks on 5 edges after five extra
iterations. Repair within the stage left 2 tracks on 2 edges, each with free
tracks, which are the two gcells of the table. The log puts the tightest area
at (144.8, 91.2) to (147.1, 93.5) um, at 100% of what detailed routing can
fill, and detailed routing ended with no violation. The router's own usage
per layer, its wires against the capacity left after blockages and
adjustment, is given in the following table.

=====  ======  ======  ======  ======  ======  ======  ======
Layer  M2      M3      M4      M5      M6      M7      All
=====  ======  ======  ======  ======  ======  ======  ======
Usage  18.4%   27.2%   35.2%   15.5%   32.2%   15.1%   24.1%
=====  ======  ======  ======  ======  ======  ======  ======

Demand is highest in the north half, in a band between the luma window banks
that reaches down to the tops of the raw SRAMs. The two SAD engines stand
there (doc/images/placed.png), engine 1 on the west and engine 0 on the east,
with the search control between them. Each engine takes its refill and
current-block words from the banks of both neighbours, so the 64-bit read
data of the P banks in the north-west corner and of the N banks in the
north-east corner cross the north half to both engines. These buses run east
to west, and nearly all of the full gcells are full in the horizontal
direction. The south half, with the interpolator, merge and vector filter, is
lighter. The regular lines of higher usage are the straps of the supply grid.

Both gcells over capacity lie in engine 0, south-west of
``u_luma_next_bank1``. The router's congestion report lists ``sync_out[34]``
among the nets of one of them. Since run 010 the sync wires cross the block
at mid height on their output side (010-sync-place.rst).

The grid holds only the sum of wires and withheld tracks, so the map cannot
tell them apart within a gcell. Detailed routing's own use of the tracks was
not mapped.
