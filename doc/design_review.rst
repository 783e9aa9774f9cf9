..
   =====================================================================
   design_review.rst  Review findings of the block plan
   =====================================================================

========================================
Dowagiac-HDR Design Review
========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had the
requirements and the plan only, and later by a second reading of the plan.
Each finding is a failing case worked through the plan. The following table
gives every finding, its fix and the test or run that covers it. Bench runs are
named by their ``+test`` argument (tb/hdr_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 240: the pixel path on block k - W - 1 needs the vector of block
       k, which is only found at the end of step k, so each step grows to
       about 720 cycles.
     - high
     - The pixel path works on block k - W - 2, the drain is W + 2 steps and
       the vector fields are a ring of 720 entries (specification 3.1, 4.2).
     - ``workload`` (``FIGURE block_cycles``), ``sizes`` (2 x 2 frames)
   * - R2
     - The clock gates are shut during reset, so gated registers keep a
       random state and a packer count starting mid-block misplaces TLAST.
     - high
     - Every gate is enabled while ``reset`` is high, and the minimum reset
       length of four cycles covers the gate latch (specification 6.1, 6.2).
     - ``reset_header``, ``reset_frame``, ``reset_traffic``; sign-off's
       gate-level runs of every bench run from three random starts and all
       ones (run 007)
   * - R3
     - The raw window is reloaded at every block row start, and the first
       block of a row ends 450 to 568 cycles after the one before.
     - medium
     - The pixel path is decoupled from the search step and catches up, and
       luma strips come first in each step (specification 3.1, 3.2).
     - ``workload`` (W = 8, with row starts, and the assertion that no luma
       strip waits a whole step)
   * - R4
     - Pixel repetition at a frame edge breaks the Bayer phase: a green
       output pixel reads a red neighbour.
     - medium
     - Raw strips repeat the nearest edge Bayer quad (interface 4.3).
     - ``edges``
   * - R5
     - The engine clock gate drops the strip refill at a block change.
     - medium
     - The engine gate is enabled from the first refill read until the best
       candidate is written (specification 6.1).
     - every run with more than one block
   * - R6
     - A frame of 240 x 1 leaves three sets of header fields live, and the
       plan kept two.
     - medium
     - Header fields travel in a queue of three frames, a header waits while
       three frames are in flight, H is at least 2 (specification 3.3).
     - ``sizes``
   * - R7
     - A reset that ends between the two beats of a header makes the block
       take beat 1 as beat 0, and a beat is taken while in reset.
     - medium
     - ``s_axis_tready`` takes the pin value of ``rst_n`` and the header
       carries a start code (interface 7).
     - ``reset_header``, ``reset_frame``, ``reset_traffic``
   * - R8
     - The first outline leaves 0.076 um2 for each non-scan cell.
     - medium
     - The outline is derived from the placed cell area at 56% utilization.
     - run 003: 57.0% after detailed placement in a 197.64 x 148.23 um die
   * - R9
     - With three engines the refill takes 26 cycles, not 13.
     - medium
     - The cycle budget gives 327 cycles for three engines
       (specification 3.2).
     - search unit bench at ``SAD_ENGINES`` = 3; ``workload`` at the chosen
       value
   * - R10
     - The register-to-register budget of 900 ps leaves out skew, clock
       derate and the SRAM clock-to-output.
     - medium
     - Logic is budgeted at 700 ps and SRAM output paths at 570 ps
       (specification 7).
     - run 003 (placed, +19.4 ps at SS) and run 007 (sign-off, setup
       +36.1 ps at SS, hold +7.7 ps at FF)
   * - S1
     - After a reset in mid-frame, the old frame's raw tiles that follow the
       next header are stored as the new frame's and fill the raw ring, and
       the block hangs.
     - high
     - Each header carries ``pending``, and after a reset the block drops
       TDEST 3 to 5 tiles until that many current blocks have passed
       (interface 7).
     - ``reset_frame``, ``reset_traffic``
   * - S2
     - A vector ring addressed by the block number within a frame lets a new
       frame overwrite the last vectors of the one before (128 x 96 blocks,
       and every frame of 2 or 3 block rows).
     - medium
     - The ring index is the search's block count since reset, modulo 720,
       across frames (specification 4.2).
     - ``sizes`` and ``workload`` (frames of 2 and 3 block rows); 128 x 96
       frames are not run, because one frame takes 5.5 million cycles
   * - S3
     - With a change of W or H the source order of the earlier frame's raw
       tiles is undefined, giving wrong pixels or a hang.
     - medium
     - A frame with another W or H is sent only after every raw strip and
       current block of earlier frames (interface 3).
     - ``sizes``
