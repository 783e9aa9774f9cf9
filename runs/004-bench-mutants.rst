..
   =====================================================================
   004-bench-mutants.rst  Bench, coverage and mutants on the full RTL
   =====================================================================

====================================
Run 004: Bench, coverage and mutants
====================================

The sign-off command's function checks were run on the full RTL with
``--only lock,design,bench,coverage,mutants``. The first run, on the ten
bench runs of commit c531f03 and the search RTL of 6c5bbd6, caught too few
mutants::

  FAIL  mutants  23 of 30 caught (2 others proved equivalent)
        survivor 0: hdr_sad_engine.sv:68 refill_band constant bit 0 inverted
        survivor 30: hdr_sad_engine.sv:117 block_odd[38] stuck at 0
        survivor 31: hdr_stream_demux.sv:217 head_last stuck at 1 in ~head_last
        survivor 22: u_filter.queue_height bit 7 (H of 128 or more)

Most blocks of the cases were occluded or had motion outside the search
range, so the output hid wrong vectors, and no tile carried a tail longer than
a whole tile, so a drop that ended early was never seen. The cases were
changed, not the RTL: the ``large`` run (240 x 2, then 2 x 135 blocks) wraps
the vector ring and reaches the top bits of W and H, ``edges`` gained three
noise-free frames with a consistency threshold of 2 and lambdas near the tie
between the true and a short vector, and ``malformed`` gained tiles with long
tails and a reserved tile whose later beats carry other TDEST values.

The results at commit cbc9d9c are given in the following table.

=======================  ===================  ===================
Figure                   Before               After
=======================  ===================  ===================
Mutants, all modules     23 of 30             26 of 30 (bar 26)
Mutants, control logic   17 of 20             18 of 20 (bar 14)
Line coverage            98.2%                98.6%
Branch coverage          96.6%                97.2%
``bench_block_cycles``   439                  439
=======================  ===================  ===================

Six mutants survive, and the reason each is out of reach of the legal source
order is given in the following table. The all-modules draw meets its bar
with no margin.

=========================================================  =====================================================
Survivor                                                   Why no input shows it
=========================================================  =====================================================
demux frame count when a header and ``frame_sent`` meet    only the three-frame header wait reads it, and the
                                                           source order never reaches that wait
filter ``queue_height`` reset value bit 7                  the entry is written by a header before it is read
engine 0 ``refill_pair`` bit 0 stuck at 1                  the extra load is overwritten by the next pair of
                                                           the same refill before any strip operation
interpolator ``tile_room`` beat test stuck at 0            a current block beat after beat 0 never meets a full
                                                           buffer count
engine 0 ``s2_valid`` stuck at 1 (control)                 garbage reaches the best registers only while the
                                                           engine is idle, and the next block resets them
search lambda queue write inverted (control)               the wrong write reaches the read slot only with three
                                                           frames in the search, which never happens
=========================================================  =====================================================
