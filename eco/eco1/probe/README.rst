..
   =====================================================================
   README.rst  Parameters tile corners of ECO 1
   =====================================================================

==============================
ECO 1 Parameters Tile Corners
==============================

``make eco1-probe`` runs the bench on the patched RTL in build/eco1/src for
two corners of the black level change that the bench's own runs do not
reach, the ``levels`` case included:

- a parameters tile (TDEST 6) taken right after a header that waited
  because three frames were in flight (Dowagiac-HDR Interface, section 6);
- the merge's level queue written (``params_valid``) in the same cycle as
  it is popped with the last pixel of a frame (Dowagiac-HDR Specification,
  section 11.3).

``make_probe_cases.py`` writes the cases ``probe_wait``, ``probe_pop`` and
``probe_pop_full`` into build/eco1/probe/cases from the patched model, and
the target writes them again when the generator or the model changes.
``hdr_cover_tb.sv`` wraps the unchanged ``hdr_tb`` and counts both corners.
``+need=wait`` or ``+need=pop`` names the count that a run needs, and the
wrapper prints ``COVER FAIL`` when that count is 0.

Source order of probe_wait
==========================

``probe_wait`` does not follow the source order of the Dowagiac-HDR
Interface, section 3. In that order the header of frame f + 3 comes only
after every pixel tile of frame f + 1, and by then frame f has been sent,
so no header ever waits (runs/012-bench-pressure.rst). The case sends the headers and parameters tiles of frames 0 to 2
first, and the header of frame f + 3 right after the last tile of frame f,
so that the header meets three frames in flight. The block must still hold
such a header with TREADY low and take the tile behind it.

``probe_pop`` and ``probe_pop_full`` keep the order of section 3 with frames
of 2 x 2 blocks, and put a reserved tile (TDEST 7), which the block drops,
in front of each header from frame 2 on. Its length moves the parameters
tile of frame k onto the pop of frame k - 2.

Tuned cases
===========

The filler lengths are constants in the generator, tuned to the latency of
the patched RTL and to the traffic of each run: pressure traffic with seed 1
for ``probe_pop`` and full traffic for ``probe_pop_full``. Another seed,
other traffic, or any change of latency in the pixel path or the merge
moves the write off the pop. The run then fails its cover check with a
count of 0; new lengths have to be searched for by hand. ``probe_wait``
depends on its tile order rather than on timing.

Bad inputs
==========

After the three runs the target checks that its checks can fail:

- the wrapper on the ``levels`` case, ``+seed=2``, needing the pop count,
  must give ``COVER FAIL`` while the bench passes;
- the wrapper on ``probe_pop_full`` needing the wait count likewise;
- two copies of the patched ``hdr_merge.sv``, each with one line edited at
  build time, must fail the bench on ``probe_pop_full``: the level write
  dropped in a cycle of a pop, and the level write aimed at the entry being
  popped.

Figures
=======

The figures in the following table come from ``make eco1-probe`` on the
commit that added the target, with the simulator on two threads.

==================  ===========================  ======================  ====================  =======
Run                 Setting                      Waits, then tile taken  Queue write with pop  Cycles
==================  ===========================  ======================  ====================  =======
``probe_wait``      pressure traffic, seed 1     4                       0                     89,876
``probe_pop``       pressure traffic, seed 1     0                       6                     65,882
``probe_pop_full``  full traffic                 0                       6                     16,857
``levels``          seed 2, needs the pop count  0                       0 (COVER FAIL)        357,912
==================  ===========================  ======================  ====================  =======

In both pop runs every write with a pop found three entries in the queue.
Both faulted copies fail ``probe_pop_full`` from output beat 688 on (block
8, frame 2) and stop at the bench's limit of 10 errors. The twelve runs of
the ECO configuration's bench (build/eco1/design.json), run on the same
faulted copies with the same simulator, all pass with either fault, so
these cases are the only ones that see them. The whole target
took 10.5 s from an empty build/eco1/probe, of which about 6 s were case
generation and 4.3 s the seven simulations.
