..
   =====================================================================
   012-bench-pressure.rst  Scan enable check, pressure run and long run
   =====================================================================

==================================================
Run 012: Scan enable check, pressure run, long run
==================================================

This run adds three checks of the function and reruns the sign-off
command's function checks on commit d21686d with::

  signoff run signoff/dowagiac_hdr.toml --only lock,design,bench,coverage,mutants

The RTL is unchanged (frozen at 6c5bbd6).

Scan enable window
==================

The layout constraints give ``scan_en`` a multicycle of 10 for setup and 9
for hold, which assumes that the enable changes at least 10 ns before the
next rising edge of ``clk``. Neither sign-off mode times that change, so
``scan_enable_check`` (tb/scan_enable_check.sv) now fails the testbench, the
scan shift simulation and the reset X check when an edge comes sooner. The
scan shift simulation raises the enable 15 ns before its first shift edge,
and its bad input raises it 2 ns before::

  Scan enable: PASS, 1 change of scan_en, 15.000 ns or more before the next rising edge of clk
  Expected failure: Scan enable: FAIL, scan_en changed 2.000 ns before the rising edge of clk at 35.000 ns, at least 10.000 ns needed

Pressure run and mutants
========================

The ``pressure`` run sends eight frames of 2 x 2 blocks at full speed while
the sink holds ``m_axis_tready`` low for 1,000 to 3,000 cycles at a time,
with ready spells of 100 to 600 cycles. It aims at the two survivors of run
004 that a full interpolator buffer and a header with three frames in
flight could show. It passes in 70,064 cycles and catches 44 of the drawn
mutants when run alone, but none of the six survivors. The function checks
give the same figures as run 010, as the following table shows.

======================  ==========  ==========
Figure                  Run 010     Run 012
======================  ==========  ==========
Bench runs              11          12
Mutants, all modules    26 of 30    26 of 30
Mutants, control logic  18 of 20    18 of 20
Line coverage           98.58%      98.58%
Branch coverage         97.24%      97.24%
bench_block_cycles      439         439
======================  ==========  ==========

A monitor bound into all twelve runs for this run only (it is not kept)
measured the conditions that the named survivors need. The results are
given in the following table, beside the reason that no legal source order
reaches them.

============================================  ===============================  ==========================================
Survivor                                      Measured over the twelve runs    Why no legal input shows it
============================================  ===============================  ==========================================
interpolator ``tile_room`` beat test stuck    at most 1 block buffered when a  a beat after beat 0 follows beat 0 of the
at 0 (28)                                     current block's beat 0 arrives;  same tile, which was taken with at most one
                                              the buffer was full for 34,407   block buffered, and the count rises only at
                                              cycles, never at such a beat     beat 31
demux frame count when a header and           at most 2 frames in flight when  the header of frame f + 3 follows every
``frame_sent`` meet (1)                       a header arrives; 3 frames in    pixel tile of frame f + 1, which needs the
                                              flight for 22,669 cycles         last block row of f + 1, by which time
                                                                               frame f has been sent
search lambda queue write inverted (97)       at most 1 header in the search   the search drops a frame when its last
                                              when a new header arrives        block leaves, and the header of f + 2
                                                                               follows the last pixel tiles of f
============================================  ===============================  ==========================================

The arguments of run 004 for the other three survivors (22, 24, 93) were not
measured again. The all-modules draw still meets its bar with no margin.

Long run
========

``make long-run`` generates three back-to-back frames of 128 x 96 blocks
with model/make_long_case.py and checks every output beat against the
model. A frame holds 12,288 blocks, 17 turns of the 720-entry vector ring
and 48 blocks more, so the ring wraps 17 times inside each frame and frames
1 and 2 start at entries 48 and 96. The pixel path's lag of 130 blocks and
the filter's reach of 129 blocks cross every wrap::

  hdr_tb: test long, seed 1, 6285318 input beats, 3170304 output beats, 3 frames of 128 x 96 blocks
  hdr_tb: 16328606 cycles, 6285318 input beats, 0 output beats before and 3170304 after the last reset, 0 errors
  BENCH PASS

The run took 61 s, 27 s of it to generate the case. The generator is held
bit-exact to model/hdr_model.py on a strip of 128 x 8 blocks
(``make long-model-check``), and it gave identical files at 128 x 96 x 2
once. ``long-run-bad`` changes bit 0 of the first pixel of frame 2, where the
ring is back at entry 0, and the bench reports exactly that beat::

  hdr_tb: error at cycle 11196048: output beat 2167200 (block 25200, beat 0): got 0007820082f007350, expected 0007820082f007351

A copy of the RTL whose ring index restarts at each frame, the failure of
finding S2, passed the ``workload``, ``sizes`` and ``large`` runs and failed
the long run at block 12,240 of frame 0. The long run takes the output at
full speed only, and it does not check ``block_cycles``.
