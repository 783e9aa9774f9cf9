..
   =====================================================================
   059-rate-and-waits.rst  Sustained rate, input waits and reset edge
   =====================================================================

=====================================================
Run 059: sustained rate, input waits and reset edge
=====================================================

Run 059 measured, on the bench and without a change to it, the figures
that the documents give for the block's sustained rate, the place where the
input waits and the first beat after reset (Dowagiac-HDR Specification,
sections 3.2 and 12.3; Dowagiac-HDR Interface, sections 3, 6 and 7). It ran
on 2026-12-26 on the RTL of eccd08c (release 2.1's RTL) and on a copy with
eco/eco2/blend_occluded.patch applied (the patched RTL of release 2.2).

1 Method
========

The runs use the simulator of the bench (``SIM_RUN``, tools/tools.mk), four
threads for the sign-off cases and two for the others, with tb/bench.f and
one more file, the probe below, which is bound into ``hdr_tb`` and only
reads its port signals. Three engines were set with a second top module
that holds ``defparam hdr_tb.dut.SAD_ENGINES = 3``. The probe and the case
script lay in a folder outside the repository and are given here as they
ran (the script reads the model of the checkout by its path).
Every run printed ``BENCH PASS``.

::

    // Measurement probe for run 059 (documents of issue 32); not part of the bench.
    module hdr_probe (
      input logic         clk,
      input logic         rst_n,
      input logic         s_axis_tvalid,
      input logic         s_axis_tready,
      input logic [2:0]   s_axis_tdest,
      input logic         s_axis_tlast,
      input logic         m_axis_tvalid,
      input logic         m_axis_tready,
      input logic         m_axis_tlast,
      input logic         m_axis_tuser
    );
      longint cyc = 0;
      int beat = 0;          // beat index within the current input tile
      longint stall_start = -1;
      int stall_beat, stall_dest;
      longint e1 = -1;
      bit first_in_done = 0;
      int blocks = 0;
      bit rst_q = 0;
      always @(posedge clk) begin
        cyc++;
        if (!rst_n) begin e1 = -1; first_in_done = 0; beat = 0; stall_start = -1; end
        else if (e1 < 0) begin e1 = cyc; $display("PROBE E1 %0d", cyc); end
        if (rst_n && s_axis_tvalid && s_axis_tready) begin
          if (!first_in_done) begin
            first_in_done = 1;
            $display("PROBE FIRST_IN %0d offset %0d", cyc, cyc - e1);
          end
          if (stall_start >= 0) begin
            if (cyc - stall_start > 3)
              $display("PROBE STALL dest %0d beat %0d cycles %0d at %0d", stall_dest, stall_beat, cyc - stall_start, stall_start);
            stall_start = -1;
          end
          beat = s_axis_tlast ? 0 : beat + 1;
        end else if (rst_n && e1 >= 0 && cyc > e1 + 1 && s_axis_tvalid && !s_axis_tready && stall_start < 0) begin
          stall_start = cyc; stall_beat = beat; stall_dest = s_axis_tdest;
        end
        if (m_axis_tvalid && m_axis_tready) begin
          if (m_axis_tuser) $display("PROBE FRAME_FIRST %0d blocks_before %0d", cyc, blocks);
          if (m_axis_tlast) blocks++;
        end
      end
    endmodule
    bind hdr_tb hdr_probe u_probe (.*);

``beat`` is the place in its tile of the beat on offer while TREADY is low
(0 is the first beat), so ``beat 3`` means that beats 0 to 2 were taken.
Waits of three cycles or fewer are not listed. The sustained rate is the
span between the first output beats (TUSER) of two frames divided by the
blocks of the earlier frame.

The extra cases are four frames of equal size in a row (three for
240 x 2) at full rate with the output always ready, written by the model's
case generator with the workload's scene:

::

    # Measurement cases for run 059 (documents of issue 32): four frames of equal size in a row.
    import sys
    sys.path.insert(0, '/work/main/model')
    import make_cases as mc
    def frames(w, h, n):
        scene = mc.Scene(11, pan=[(3, 1), (4, 1), (2, 0), (5, -1), (3, 1)],
                         objects=[mc.MovingObject(500, 40, 12, 28, 20, (-6, 2))])
        return lambda: {'frames': mc.sequence(scene, [(w, h)] * n)}
    for name, w, h, n in [('w2', 2, 2, 4), ('w3', 3, 2, 4), ('w24', 24, 2, 4), ('w240', 240, 2, 3)]:
        mc.write_case(name, frames(w, h, n)(), sys.argv[1])

The bench took them with ``+cases=DIR +test=NAME``.

Eighteen runs were made: on release 2.1's RTL with two engines the
sign-off cases ``workload``, ``large``, ``sizes`` and ``reset_header`` and
the cases w2, w3, w24 and w240; with three engines ``workload``, ``large``
and the four extra cases; on the patched RTL with two engines ``workload``,
w2, w24 and w240.

2 Sustained rate
================

Cycles per block between the first output beats of consecutive frames:

====================  ======================  ======================
Case (W x H, frames)  two engines             three engines
====================  ======================  ======================
w2 (2 x 2, 4)         442.00, 442.00, 442.00  402.50, 398.50, 390.50
w3 (3 x 2, 4)         442.00, 442.00, 442.00  366.83, 360.00, 359.50
workload (8 x 3, 4)   442.00, 442.00, 442.00  318.00, 318.00, 318.00
w24 (24 x 2, 4)       442.00, 442.00, 442.00  318.00, 318.00, 318.00
w240 (240 x 2, 3)     442.00, 442.00          318.00, 318.00
====================  ======================  ======================

On the patched RTL with two engines, w2, w24, w240 and the workload gave
442.00 for every span as well. 442 cycles per block are 579.2 Mpix/s at
1.0 GHz and 637.2 Mpix/s at 909 ps. Every span is within the limit of 448.
With three engines the narrow frames run slower than wide ones; the
specification (section 3.2) gives the pixel path's wait at the start of
each block row as the cause, which the probe cannot see.

The workload's figure stays as before:

::

    hdr_tb: last frame 24 blocks in 10513 cycles, luma strip wait at most 34 cycles
    FIGURE block_cycles 439

Its first output beats fall at cycles 4,608, 15,216, 25,824 and 36,432,
10,608 cycles (24 x 442) apart. ``block_cycles`` divides the span from
frame 2's last block to frame 3's last block by 24 and rounds up. After
the input ends, frame 3's last block row runs at the pixel path's pace with
no search step behind it, so that span is 10,513 cycles and gives 439.

3 Input waits
=============

Waits of more than three cycles, two engines (count and longest):

===============  ==========================  ==========================
TDEST, beat      w24                         w240
===============  ==========================  ==========================
1, beat 3        15, 399 cycles              651, 399 cycles
3, beat 3        121, 4,678 cycles           958, 4,678 cycles
2, beat 5        85, 19 cycles               713, 19 cycles
2, beat 8        15, 19 cycles               651, 19 cycles
others           8 at beats 1, 3, 4, 6;      6 at beats 1, 3, 4, 6;
                 at most 23 cycles           at most 23 cycles
===============  ==========================  ==========================

A luma strip that finds its ring full and a raw strip that finds the raw
ring full wait with beat 3 on offer: beats 0 to 2 are taken first. The
short waits inside luma strips fit the wait of a write for the search at a
window bank (Dowagiac-HDR Interface, section 6); the probe cannot tell.
The workload showed the same: 73 raw strip waits at beat 3 (longest 3,667
cycles) and only short waits elsewhere.

4 Reset edge
============

In every run the first rising edge at which ``rst_n`` is high (E1) was
edge 5 of the run, and the first input beat was taken at edge 7, E1 + 2.
In ``reset_header`` the second reset gave E1 = 1,011 and the first beat at
1,013. The bench's own reset check passed in every run.

5 What was not run
==================

No frame of 240 x 135 blocks and no run with the output stalled was
measured. Frames of H = 135 and widths other than those above were not
run. The probe sees the ports alone and tells no cause of a wait apart
from its place in the tile.
