..
   =====================================================================
   specification.rst  Dowagiac-HDR block specification
   =====================================================================

========================================
Dowagiac-HDR Specification
========================================

1 Design
========

Dowagiac-HDR reconstructs one HDR frame for every frame time of a sensor that
alternates long and short exposures at 60 fps. For the current frame C it
estimates motion between the previous frame P and the next frame N, which have
the other exposure, interpolates that exposure at the time of C and merges it
with C into 20-bit linear pixels (U16.4). One instance serves one 8 MP sensor
(3840 x 2160 at 60 fps, 497.7 Mpix/s). Four instances abut in a row on the
chip.

The block has one clock domain (``clk``) and is hardened flat in ASAP7 from
one RTL at two speed grades, ``dowagiac_hdr`` at 1.0 GHz and
``dowagiac_hdr_1100`` at 909 ps (section 12). Ports, tile formats and the
source order are given in the interface document (Dowagiac-HDR Interface).
This document gives the function, the structure, the memories, clocking,
reset, budgets, the floorplan and the spare cells.

1.1 Units
---------

The units are listed in the following table in data-flow order. Each is one
module in one file.

==========================  ===============================================================
Module                      Function
==========================  ===============================================================
``hdr_stream_demux``        input skid buffer, TDEST decode, tile beat routing, header
                            and frame parameters decode, frame count,
                            resynchronisation after reset
``hdr_motion_search``       luma window rings and bank arbitration, block sequencing,
                            ``SAD_ENGINES`` engines, result merge
``hdr_sad_engine``          reference strip, current blocks, SAD and cost pipeline,
                            best-candidate compare
``hdr_vector_filter``       vector field ring, consistency check, occlusion flag, 3 x 3
                            median, half vector
``hdr_interpolator``        raw rings, current block buffers, displaced reads, Bayer
                            average
``hdr_merge``               black level subtraction, exposure scaling, table blend,
                            occlusion select, U16.4 rounding, output packing and queue
``hdr_sram_256x64``         wrapper of ``fakeram_256x64`` with registered inputs and
                            read data
``hdr_sram_256x128``        wrapper of ``fakeram_256x128``, the same
``hdr_clock_gate``          wrapper of the ICG cell, test enable on ``scan_en``
``dowagiac_hdr``            top: reset register, sync chain register, unit instances
==========================  ===============================================================

1.2 Parameter
-------------

``SAD_ENGINES`` sets the number of SAD engines, each evaluating one candidate a
cycle. Legal values are 2 and 3. The value is chosen at the first synthesis as
the one that brings the placed design nearest 50,000 cells (runs/, first
synthesis record).

2 Function
==========

2.1 Motion search
-----------------

Block (r, c) of the current frame is 8 x 8 luma pixels at (x0, y0) =
(8c, 8r). Each direction has 33 x 13 = 429 candidate vectors v = (dx, dy) with
dx from -16 to 16 and dy from -6 to 6 in luma pixels. The forward search
compares P's block with N displaced by v, and the backward search compares N's
block with P displaced by v::

   SAD_f(v) = sum over i, j in 0..7 of | P(x0+i, y0+j) - N(x0+i+dx, y0+j+dy) |
   SAD_b(v) = sum over i, j in 0..7 of | N(x0+i, y0+j) - P(x0+i+dx, y0+j+dy) |
   cost(v)  = SAD(v) + lambda x (|dx| + |dy|)

P and N are the luma strips as sent, with their edge repetition. The chosen
vector has the lowest cost, then the lowest ``|dx| + |dy|``, then the lowest
raster index (dy + 6) x 33 + (dx + 16). Every compare uses this whole key, so
the result does not depend on which engine evaluated a candidate or in what
order.
SAD is at most 16,320 (14 bits) and the cost at most 16,320 + 255 x 22 =
21,930 (15 bits).

The forward vector is vf and the backward vector vb. A vector is held in 10 bits,
dx in bits 5:0 and dy in bits 9:6, two's complement.

2.2 Vector filter
-----------------

Block (r, c) is occluded when ``|vf.x + vb.x| + |vf.y + vb.y| > threshold``,
with its own vf and vb. Its interpolation vector m is the component-wise median
(the fifth of nine) of the forward vectors of blocks (r + a, c + b) for a, b in
-1..1, where a row or column outside the frame is replaced by the nearest edge
row or column. The half vector is h = m / 2 rounded toward zero, component by
component, in luma pixels (h.x from -8 to 8, h.y from -3 to 3), which are whole
Bayer quads.

2.3 Interpolator
----------------

For raw pixel p = (X, Y) of the block, with X = 16c + u and Y = 16r + v::

   I(p) = ( P(X - 2h.x, Y - 2h.y) + N(X + 2h.x, Y + 2h.y) + 1 ) >> 1

P and N are the raw strips as sent. The displacement 2h is even in both
directions, so the Bayer phase holds. I is U12.

2.4 Merge
---------

The current pixel C(p) and I(p) are first reduced by the black level
(pedestal) of their frames. B_C is the level of the current frame C and B_N
that of the neighbouring frames P and N, both U12, from the frame parameters
tile (section 5.1). P and N share one level, since I is their average. A
frame without the tile has levels of 0. Each input is reduced by its level
and clipped at zero::

   C' = max(C - B_C, 0)
   I' = max(I - B_N, 0)

C and I are taken as long (L) and short (S) exposure by the header's
``current_long`` bit: L = C and S = I when it is 1, L = I and S = C
otherwise. L' and S' are taken from C' and I' likewise. The weight is read
from the code before the subtraction, because the blend table is written
against the sensor's code, where the long exposure clips. With g the U4.8
ratio (integer 0 to 4095) and w = table[L >> 8] (0 to 256)::

   sum = 256 w L' + (256 - w) S' g                    (at most 32 bits)
   out = min( (sum + 2048) >> 12, 2^20 - 1 )            U16.4

In an occluded block the output is the current pixel alone: ``out = 16 C'``
when the current frame is long, and ``out = min((C' g + 8) >> 4, 2^20 - 1)``
when it is short. Every narrowing rounds half up and saturates. Note that the
largest output of either path is 1,048,064, so the saturation never acts with
legal inputs, and it is kept to hold the rule.

The levels are subtracted because the short exposure is multiplied by g, so
a pedestal left in the codes is scaled with it and the output offset moves
with the blend weight. With a pedestal of 64 codes, g = 8.0 (2,048) and a
dark scene (L = S = 64), a block whose weight is 256 would give 1,024 (64.0
in U16.4) and a block whose weight is 0 would give 8,192 (512.0). With both
levels at 64 both give 0.

The subtraction sits in the first stage of the merge, beside the weight
lookup. ``queue_head`` selects the levels of the head entry of the level
queue (section 3.4), one 12-bit three-way select for each level.
``pixel_current`` then passes a 12-bit subtraction of B_C and a clip at zero,
``pixel_interp`` the same with B_N, and the ``current_long`` select steers
the results into ``long_1`` and ``short_1``. The weight lookup runs in
parallel from ``queue_head`` and the uncorrected pixels. The first-stage
registers hold L' and S', so the subtraction adds no register to the six
pipeline stages of the merge. The motion search and the interpolator work
on the codes as sent.

3 Sequencing
============

3.1 Steps
---------

The motion search takes one block per step, in frame and raster order, and
starts block k once its luma strips are in the window rings. The pixel path
works on block j = k - W - 2 while the search works on block k, because the
median of block (r, c) needs the vector of block (r + 1, c + 1), which is only
complete at the end of step k - 1. The pixel path is not locked to the search
step. It starts block j once its interpolation vector, its three raw strips of
each neighbour and its current block are in, and it releases a raw strip after
its last read. After the last block of a frame, W + 2 more steps drain the pixel
path, overlapping the next frame's search.

The vector of block (r, c) is filtered once the search has written the vector of
block (min(r + 1, H - 1), min(c + 1, W - 1)) of the same frame, or has started
a later frame.

3.2 Cycle budget
----------------

The cycles of one search step are given in the following table.

================================================  =========  =========
Item                                              2 engines  3 engines
================================================  =========  =========
candidate cycles (858 / ``SAD_ENGINES``)          429        286
strip refill at a block change                    13         26
direction change of engine 1                      none       13
control                                           2          2
total                                             444        327
================================================  =========  =========

The refill takes 12 words from each bank of a window (8 columns by 3 bands,
even and odd columns in separate banks), plus one cycle to load the strip. With
three engines, engines 0 and 1 share the N banks at the start of a block, which
doubles it. The limit is 448 cycles per block (``bench_block_cycles``), the
throughput of 571 Mpix/s at 1.0 GHz against 497.7 Mpix/s for one sensor. The
limit holds for every frame size.

The pixel path needs 256 cycles per block and 16 more for its reads and
pipeline. At the start of a pixel block row it waits for three new raw strips
of each neighbour, about 300 cycles, and it catches up over the following
blocks. In narrow frames this wait at the row start, not the search step, can
set the rate.

The black level adds no cycle to either path. The frame parameters tile is
one input beat per frame, and the subtraction shares the first merge stage
with the weight lookup (section 2.4).

With two engines the block sustains 442 cycles per block, the search step,
on frames of equal size in a row: 579.2 Mpix/s at 1.0 GHz and 637.2 Mpix/s
at 909 ps (run 059). The bench's ``bench_block_cycles`` is 439 on release
1.0's RTL (run 015) and on the RTL with the black level (run 019); it is the
span of the workload's last frame, drain included.

3.3 Frames
----------

Every accepted header is passed to the units, each of which keeps the fields
that it uses in a queue of three frames and moves to the next entry when it
finishes a frame. At most three frames are in flight: a header is accepted
only when fewer than three frames have been accepted and not yet sent in full.
With equal W and H, frame f's pixel tiles end before frame f + 2's header,
because N >= 2W >= W + 2. A new frame's pixel path starts only after the
previous frame's has finished, since the pixel path takes blocks in order.

3.4 Level queue
---------------

The merge holds the black levels as two more fields of its header queue,
``queue_black_current[3]`` and ``queue_black_neighbour[3]``. They are on the
ungated clock ``clk`` and have a synchronous reset to 0. An entry is set to 0
when its header is written (``header_valid``, at ``queue_tail``) and takes the
levels on ``params_valid`` at the newest entry, the one before
``queue_tail``. The tile follows its header by at least one cycle, so the
entry is already counted when the pulse arrives, and the two writes never
fall in the same cycle. Like the other fields, the entry at ``queue_head`` is
read while the pixels of its frame pass and is popped with the last of them.

The level queue must not be on the gated clock ``pixel_clk``. A header and
its tile usually arrive while the pixel path is idle, so a register on that
clock would miss the write and keep its reset value (Dowagiac-HDR Design
Review, finding E1).

The registers that carry the levels are listed in the following table.

==================================  ====  =====  ============  =====================
Register                            Bits  Clock  Reset         Unit
==================================  ====  =====  ============  =====================
``params_expected``                 1     clk    synchronous   ``hdr_stream_demux``
``params_valid``                    1     clk    synchronous   ``hdr_stream_demux``
``params_black_current``            12    clk    none          ``hdr_stream_demux``
``params_black_neighbour``          12    clk    none          ``hdr_stream_demux``
``queue_black_current[0..2]``       36    clk    synchronous   ``hdr_merge``
``queue_black_neighbour[0..2]``     36    clk    synchronous   ``hdr_merge``
total                               98
==================================  ====  =====  ============  =====================

4 Memories
==========

Every SRAM is a single-port fakeram behind a wrapper that registers the
address, write enable and write data, and the read data. A read issued in
cycle t returns data in cycle t + 3. The memories are listed in the following
table.

=============================================  ===============  ===============================  ==========
Instance                                       Macro            Contents                         Words used
=============================================  ===============  ===============================  ==========
``u_luma_prev_bank0``, ``u_luma_prev_bank1``   fakeram_256x64   P luma ring, even and odd        252 of 256
                                                                columns
``u_luma_next_bank0``, ``u_luma_next_bank1``   fakeram_256x64   N luma ring                      252 of 256
``u_vector_forward``, ``u_vector_backward``    fakeram_256x64   vector field ring of 720 blocks  240 of 256
``u_raw_prev``, ``u_raw_next``                 fakeram_256x128  raw ring of one neighbour, half  256 of 256
                                                                of each current block
=============================================  ===============  ===============================  ==========

4.1 Luma window rings
---------------------

Each neighbour has a ring of 21 strip slots over its two banks. Column pair p
of a strip is split over the banks, the even column in bank 0 and the odd one
in bank 1, so beat j of the strip in slot q is written to word 12q + j of both
banks. Search block (r, c) reads strips c - 2 to c + 2 of block row r, which
lie in five consecutive slots. The search releases the slot of strip c - 2
after block c, and all five slots after the last block of a row. A strip is
written only to a released slot.

Each search step reads, for each engine, 3 words per sweep for the staging
column and 12 words from each bank for the refill, and 4 words from each bank
of the other neighbour for the next current block. The stream writes 12 words
per bank per strip. Every bank is busy less than a third of the time with two
engines.

4.2 Vector field ring
---------------------

The ring holds 720 entries of 21 bits, three to a 64-bit word (entry e in word
e / 3, bits 21(e mod 3) + 20 to 21(e mod 3)), with the vector in the low 10
bits and the other bits zero. The search's n-th block since reset, counted
across frames, has entry n mod 720. The forward and backward rings have one
SRAM each and are written by read-modify-write. The live span is 2W + 4
entries plus the blocks that the search may run ahead, at most 486, so the ring
holds it for every legal W and across every frame change and size change.

4.3 Raw rings and current blocks
--------------------------------

Each raw SRAM holds one neighbour's ring of four strip slots (56 words each,
slot q at words 56q to 56q + 55, beat j at 56q + j) and half of each of two
current block buffers. Rows 0 to 7 of a current block (beats 0 to 15) are in
``u_raw_prev`` and rows 8 to 15 (beats 16 to 31) in ``u_raw_next``, buffer b at
words 224 + 16b to 239 + 16b. Pixel block (r, c) reads strips c - 1 to c + 1 of
its row. It releases strip c - 1 after it finishes, and all three slots after
the last block of a row. Three slots hold the window and the fourth takes the
next strip ahead.

For a row of 8 output pixels the interpolator reads at most two words of P,
two of N and one of C, so each raw SRAM is read 3 times in 8 cycles at most.

5 Unit interfaces
=================

All units share ``clk`` and ``reset`` (active high, the registered pin
reset). Every handshake transfers on a rising edge with valid and ready high.
The interfaces between units are given in the following tables.

5.1 Stream demultiplexer outputs
--------------------------------

==========================  =====  ==============================================================
Signal                      Width  Meaning
==========================  =====  ==============================================================
``luma_valid``              1      luma strip beat valid
``luma_ready``              1      from ``hdr_motion_search``
``luma_next``               1      0 for P (TDEST 1), 1 for N (TDEST 2)
``luma_beat``               4      beat index 0 to 11; beat 11 completes the strip
``luma_data``               128    beat data
``raw_valid``               1      raw strip or current block beat valid
``raw_ready``               1      from ``hdr_interpolator``
``raw_kind``                2      0 raw strip of P, 1 raw strip of N, 2 current block
``raw_beat``                6      beat index; 55 (strip) or 31 (block) completes the tile
``raw_data``                128    beat data
``header_valid``            1      one-cycle pulse for each accepted header
``header_width``            8      W
``header_height``           8      H
``header_long``             1      ``current_long``
``header_ratio``            12     g, U4.8
``header_lambda``           8      lambda
``header_threshold``        7      consistency threshold
``header_table``            144    table[i] in bits 9i + 8 to 9i, clamped to 256
``params_valid``            1      one-cycle pulse, levels for the newest accepted header
``params_black_current``    12     B_C
``params_black_neighbour``  12     B_N
``frame_sent``              1      input from ``hdr_merge``: last beat of a frame sent
==========================  =====  ==============================================================

A beat of a short tile may already have been passed on. Its tile is never
completed, so its slot stays free and the next tile of the kind overwrites it.
``header_table`` is written by one always_ff process from both header beats,
because a variable written in an always_ff process may have no other writer
(IEEE 1800-2017, section 9.2.2.4).

The frame parameters tile is a TDEST 6 tile of one beat, with B_C in bits
11:0 and B_N in bits 27:16 (Dowagiac-HDR Interface, section 4.5). The
demultiplexer takes the tile only as the first tile after an accepted header,
and its levels belong to that header's frame. A window opens with
``header_valid``, in the cycle after beat 1 of the header is accepted, and
the next tile start closes it. A tile start is the first beat of a new tile.
The tail of a long tile or header, which is dropped up to TLAST, holds no
tile start and leaves the window open. A dropped header, a short tile and a
pixel tile discarded against ``pending`` each close it. When the tile start
inside the window has TDEST 6, ``params_valid`` is raised for one cycle, one
cycle later, with ``params_black_current`` and ``params_black_neighbour``
registered from bits 11:0 and 27:16. The tile is then consumed up to TLAST,
so any beat after beat 0 is dropped. A TDEST 6 tile outside the window, in
the hunt after reset included, raises no pulse.

5.2 Motion search to vector filter
----------------------------------

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``vector_valid``      1      both vectors of the next block in search order
``vector_ready``      1      from ``hdr_vector_filter``
``vector_forward``    10     vf
``vector_backward``   10     vb
====================  =====  ================================================

5.3 Vector filter to interpolator
---------------------------------

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``motion_valid``      1      result for the next block in pixel order
``motion_ready``      1      from ``hdr_interpolator``
``motion_half_x``     5      h.x, two's complement
``motion_half_y``     3      h.y, two's complement
``motion_occluded``   1      occlusion flag
====================  =====  ================================================

5.4 Interpolator to merge
-------------------------

====================  =====  ================================================
Signal                Width  Meaning
====================  =====  ================================================
``pixel_valid``       1      one pixel, in raster order within the block
``pixel_current``     12     C(p)
``pixel_interp``      12     I(p)
``pixel_occluded``    1      the block is occluded
``pixel_block_last``  1      pixel 255 of a block
``pixel_frame_last``  1      pixel 255 of the frame's last block
``pixel_space``       1      from ``hdr_merge``, registered: room for 32 more
                             pixels in its pipeline and output queue
====================  =====  ================================================

The interpolator starts a row of 16 pixels only while ``pixel_space`` is high,
so the merge pipeline never stalls. The merge raises ``frame_sent`` when the
last beat of a frame is transferred on the output.

6 Clocks, reset and test
========================

6.1 Clock and gating
--------------------

``clk`` is the only clock. The functional mode ``func`` runs it at 1.0 GHz with
``scan_en`` low, and the scan mode ``shift`` at 100 MHz with ``scan_en`` high.
There are ``SAD_ENGINES`` + 1 clock gates, all ``hdr_clock_gate``:

* ``u_engine_gate`` in each engine slot of ``hdr_motion_search`` clocks that
  engine. It is enabled from the first refill read of a block until the
  engine's best candidate is written, so the refill and the pipeline drain are
  clocked.
* ``u_pixel_gate`` in the top clocks the pixel pipeline, from the registers
  after the raw read data through the merge arithmetic to the output queue
  write. It is enabled while a pixel is issued or in flight.

Every gate is also enabled while ``reset`` is high, so that the synchronous
reset reaches every gated register. The SRAM clock pins, the demultiplexer, the
search control, the vector filter, the interpolator control and the output
queue are on the ungated clock. The gates take ``scan_en`` as their test
enable, so every register shifts in scan mode.

From release 2.1, synthesis also turns register enables into clock gates
(ICGx1, ``SYNTH_CLOCK_GATE``) wherever 16 bits or more share one enable
(``SYNTH_CLOCK_GATE_MIN_BITS``). The RTL is unchanged. An enable that is
late or lies on a path with a timing exception keeps its multiplexer. At
1.0 GHz this gives 626 gates over 9,626 of the 12,484 register bits, behind
the RTL gates where those apply. Synthesis ties an inferred gate's test
enable low, and the scan swap (flow/scan_swap.tcl) moves it to
``scan_en``, so the gated registers shift. No gate stands in front of an
SRAM clock pin. In release 2.0 every flop was clocked in every cycle and
drew 59% of the power outside the SRAMs (run 043). A smaller group size
gated more bits (9,859 with four bits or more) but put 1,482 gates into the
tree, which widened the flops' clock spread and needed 740 more hold
buffers (run 044).

6.2 Reset
---------

``rst_n`` is registered once at its pin. ``reset`` is high while that register
holds a low value. Every control register has a synchronous reset from
``reset``: state machines, counters, pointers, valid flags and the header
queues. Data registers have none. ``s_axis_tready`` is registered with the pin
value of ``rst_n`` in its next-state logic, so it falls at the first edge at
which the reset is seen at the pin. The minimum reset length is four cycles:
one for the pin register, one for the clock gate enable latch, one at the
gated registers and one for the read data registers of the SRAM wrappers,
whose valid flags must clear before the first request after reset.

After reset the search waits for a header, the luma and raw rings are empty,
the vector ring count restarts at 0 and the output queue is empty. SRAM
contents are not cleared, and every word is written before it is read.

6.3 Scan
--------

Scan is full. Every register of the RTL is a scan flop in one of 16 chains
of about equal length, stitched by location after global placement. The
spare flops of section 11 are scan flops too, but are never on a chain. The
RTL declares ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` and ties
``scan_out`` low.

Each chain starts at the flop nearest its ``scan_in`` pin and then runs
down its stripe of the die. Once the clock tree stands, each chain is
ordered again (flow/scan_reorder.tcl): the flops between the first and the
last are grouped by the clock net at their clock pin, and the groups follow
one another in the order of their mean place on the stitched chain. A
shift hop inside a group sees no skew between leaves, which in release 2.0
was a median of 20 ps on the hops that needed hold buffers (run 043). The
ports, the first and last flops, the chain count and the lengths stay, and
the chain record (scan_chains.txt) is written again. In release 2.1's
layouts the hops between leaves fell from 7,742 to about 2,200 at 1.0 GHz.

7 Timing budgets
================

Every port has a register next to its pin. The port budgets are 500 ps of
input delay on the north edge, 450 ps of output delay on the south edge, and
350 ps each way on the west and east edges, counted from the mean clock
arrival at the registers. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

The budget of a register-to-register path at SS is derived in the following
table.

==================================================  ======
Item                                                ps
==================================================  ======
period                                              1000
setup uncertainty                                   -30
clock-to-output, derated 5%                         -95
setup time                                          -25
skew, at most                                       -80
clock derate on the launch and capture branches     -20
logic and wire                                      750
after the 5% data derate                            714
==================================================  ======

The logic of a register-to-register path is budgeted at 700 ps. A path from an
SRAM output starts 240 ps after the clock (218 ps typical, plus 10%), which
leaves 570 ps, so read data is registered at the wrapper. The SAD tree and the
merge multipliers are staged to 700 ps. The SRAMs need 50 ps of hold on every
input at every corner, so their inputs come from registers in the wrapper, with
room for hold buffers beside the macro.

The black level path into the first merge stage (section 2.4) starts at the
output registers of the interpolator and at the level queue, and it is held
to the same 700 ps. Its worst path into ``short_1`` runs through the level
select and twelve full-adder carries. It had +124.0 ps at SS at synthesis
with ideal clocks, and +70.0 ps in the routed layout of ECO 1 (run 017),
timed on the routed DEF with sign-off's SS extraction and a 5% derate.

7.1 Hold margin
---------------

The SRAM's 50 ps hold is its Liberty constraint, which the typical-only view
gives at every corner, and the 8 ps hold uncertainty is part of the
constraints. Both are inside every hold slack, so the repair margin covers
only what changes between repair and the timing that the chip will see. The
layout flow repairs hold after the clock tree against placement estimates
and again after global routing against its estimate, both at the slow and
fast corners together, while sign-off times the extracted routed layout one
corner at a time. The signed-off hold slack at FF must be at least 6 ps, so
that a top whose own parasitics on the macro's ports and clock pin move the
block's internal hold keeps it positive.

From release 2.1 the margin is derived from the error of global routing's
estimate against extraction, measured on release 2.0's routed layouts for
every endpoint with a hold buffer (``make hold-needs``, run 043), in the
following table.

=====================================================  ======
Item                                                   ps
=====================================================  ======
hold at FF kept for a top                              6
estimate error that 9 short endpoints in 10 stay in    4
hold repair margin (``HOLD_SLACK_MARGIN``)             10
=====================================================  ======

A short endpoint is one that would sign off under 6 ps without its hold
buffers. The 90th percentile of the error among them is 3.8 ps on scan
inputs and 3.2 ps on SRAM inputs at 1.0 GHz, and 3.2 ps on scan inputs in
the grade. The tail lies on the long nets into the SRAM data inputs, up to
13.5 ps at 1.0 GHz and 14.8 ps in the grade. The 1.0 GHz level's layout
constraints keep charging these nets in proportion to their wire, by
halving their early wire delay for repair alone
(constraints/dowagiac_hdr.layout.sdc), which release 2.0 added after
``u_filter.u_vector_backward.u_macro/wd_in[63]`` signed off at +5.1 ps
(runs 028 and 031). A class margin on all 720 SRAM inputs would charge the
short ones as well. Releases 1.0 to 2.0 repaired at 15 ps, which left 6,771
hold buffers in release 1.0 and 6,246 in release 2.0, 3,979 of them on scan
inputs, where a flop's output drives the next scan input directly.

Two changes of the tree remove the skew that those buffers paid for. The
scan chains are ordered by clock leaf after the tree (section 6.3), and each
SRAM's clock buffer hangs one tree level above its nearest leaf
(``SRAM_CLOCK_LEVELS``), so that the SRAM is clocked before the flops that
feed it and its 50 ps of hold is partly met by the clock. The own clock
check counts the SRAM clock pins in the skew limit of 80 ps at SS, so the
lead is bounded by that limit less the flops' own spread, which the gated
tree of release 2.1 sets, as the following table derives at SS.

====================================================  ========  ========
Item, ps at SS                                        1.0 GHz   1100
====================================================  ========  ========
skew limit, flops and SRAM clock pins                 80.0      80.0
flops' own spread in the gated tree                   32.5      30.2
room for the SRAM lead                                47.5      49.8
lead of one tree level, earliest SRAM to flop         44.1      39.4
left as reserve                                       3.4       10.4
====================================================  ========  ========

A second level would exceed the limit at both levels. At FF the lead is
about half that at SS (23.4 ps at 1.0 GHz), which is what the SRAM inputs'
hold gains. The flops' spread and the lead come from the own clock check on
the layouts of trial f1 (run 044), which the release layouts reproduce.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a 4:3 rectangle sized from the scan netlist at 56% starting
utilization (standard cells and macros over the core), with a core margin of
2.16 um. The netlist at ``SAD_ENGINES`` = 2 holds 8,837 um2 of cells and the
eight macros 7,022 um2, so the core needs 28,320 um2 at 56%. The die is
197.64 x 148.23 um (29,296 um2) and the core 193.32 x 143.91 um. After detailed
placement the utilization is 57.0%. The outline is provisional until RTL
freeze, when it is fixed from the frozen netlist.

8.2 Macros
----------

A fakeram_256x64 is 16.72 x 42 um and a fakeram_256x128 16.72 x 84 um. Each has
its pins on one 42 or 84 um edge on M4 and blocks M1 to M4, and each is placed
with its pin edge toward the logic in the middle of the block. The placement is
given in the following table (lower-left corners in um, die origin).

=========================  =======  ==========  ===========================================
Instance                   x        y           Position
=========================  =======  ==========  ===========================================
``u_luma_prev_bank0``      2.16     103.97      north-west corner, pins east
``u_luma_prev_bank1``      28.84    103.97      beside bank 0, pins east
``u_luma_next_bank1``      152.01   103.97      north-east, mirrored, pins west
``u_luma_next_bank0``      178.74   103.97      north-east corner, pins west
``u_vector_forward``       2.16     2.16        south-west corner, pins east
``u_vector_backward``      178.74   2.16        south-east corner, pins west
``u_raw_prev``             55.51    2.16        on the south edge, pins east
``u_raw_next``             125.28   2.16        on the south edge, pins west
=========================  =======  ==========  ===========================================

A 256x128 macro takes 84 of the 143.9 um of core height, so no column holds it
together with another macro. The raw SRAMs stand on the south edge clear of the
luma columns and face each other across the interpolator and merge. Each
window bank pair leaves a 10 um channel for the pins of the inner bank, covered
by a soft placement blockage. Every macro has a 2 um halo in which no cell is
placed.

8.3 Pins
--------

The input stream, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the
north edge, between the window banks. The output stream and ``scan_out`` are on
the south edge between the raw SRAMs. ``sync_in`` is on the west edge and
``sync_out`` on the east edge, at mid height between the macros, each bit at
the same offset from the bottom edge on both sides.

Every port other than ``clk`` and the scan ports has its buffer placed in
the row of its pin, against the edge, after global placement, and each
``sync_q`` register stands beside its ``sync_in`` pin. Later repair and
legalization move some of them (in run 013 the first cell of every
``sync_in`` net ends within 9.4 um of its pin, and of every ``sync_out`` net
within 23.5 um). A pin then loads its neighbour with one buffer input and a
short wire, which two abutted instances need to meet the slew limit of
``sync_in`` at SS (runs/011-port-buffers.rst, runs/013-port-cells.rst). Where
a port net holds one cell and no buffer (``sync_in[13]`` and ``sync_in[15]``
drive an inverter), that cell stands at the pin instead.

9 Power grid
============

The block has one supply (VDD) and one ground (VSS), with its pins on the M9
straps. The grid is given in the following table.

=========  ===========  ==========  ==========  ===========================================
Layer      Width, um    Pitch, um   Direction   Use
=========  ===========  ==========  ==========  ===========================================
M1, M2     0.018        0.54        rows        cell rails
M5         0.120        2.16        vertical    core straps, ring
M6         0.288        4.32        horizontal  core straps, ring
M7         0.544        5.40        vertical    core straps
M8         1.600        10.80       horizontal  core straps
M9         1.600        21.60       vertical    straps and block supply pins
M5 (SRAM)  0.120        1.08        vertical    over each macro, joined to its M4 bars
M6 (SRAM)  0.288        2.16        horizontal  over each macro
=========  ===========  ==========  ==========  ===========================================

Each SRAM draws about 6 mW at the workload's activity, 50.7 mW in all against
28.2 mW for the rest of the block, and its current enters the grid through
the M4 bars in the middle of the macro. The dense M5 and M6 straps over each
macro keep the drop inside the macro grid under 1%. The M6 to M7 vias are cut
at a pitch of 0.34 x 0.08 um and the M8 to M9 vias at 0.114 um to meet the
via spacing rules above M6.

Static IR drop is judged with the rails fed from bumps on the M9 straps: four
rows, 34 um apart with the outer rows over the SRAM rows, each bump 16 um
wide, VDD and VSS alternating along a row and every rail fed every 43.2 um.
The bump plan is an assumption of the block and must be matched by the chip.
With it the drop is 1.17% on VDD and 1.34% on VSS against the limit of 3%
(runs/, run 007). The chip's own drop adds to the block's.

In release 2.0 both levels add a second set of M5 and M6 straps over the
SRAMs, halfway between the first, and a second set of core M6 straps
(flow/pdn.tcl, section 12.5). The M8 and M9 straps, and with them the
supply pins, are unchanged. The 1.0 GHz level then drops 7.22 mV on VDD and
8.43 mV on VSS (run 033), within release 1.0's share of 8.20 and 9.38 mV,
which it exceeded on VSS with the first grid and the spare cells (9.67 mV,
run 032).

10 Layout constraints
=====================

Sign-off times each mode with its own constraints, ``func`` with ``scan_en``
held at 0 and ``shift`` with it held at 1. The layout flow repairs both modes
at once with constraints that read the ``func`` file and release ``scan_en``,
so that hold repair also sees the shift paths into the scan inputs and the
clock gates' test enables. The enable itself switches only between shift and
capture, under the 10 ns shift clock, so its paths carry a multicycle of 10
for setup and 9 for hold in the layout constraints alone. Without it, repair
at the 1 ns period resized 10,744 cells for paths that are never timed at that
period (runs/, run 005). The multicycle is not part of any sign-off mode.
Note that both sign-off modes hold ``scan_en`` constant, so no mode times the
enable's own change. The tester must therefore change ``scan_en`` at least
10 ns before the next rising edge of ``clk``, which the integration notes
state as a rule of use. ``scan_enable_check`` (tb/scan_enable_check.sv)
asserts the rule in the testbench, the scan shift simulation and the reset X
check.

11 Spare cells
==============

The layout holds clusters of unused cells, so that a later logic change can
be made as a metal-only ECO in the wiring and vias alone. Both speed grades
carry them. flow/spare_cells.tcl adds the clusters after global placement,
called from flow/scan_stitch.tcl before the chains are stitched, with the
settings ``SPARE_*`` of flow/config.mk. Detailed placement legalizes them
with the other cells.

11.1 Cluster sites
------------------

A cluster is first placed at the centre of each cell of a grid of 7 columns
by 4 rows over the core (``SPARE_COLUMNS``, ``SPARE_ROWS``), unless that
point lies in a macro or its halo, which leaves 18 of the 28 points. The
free area is then sampled on a 1 um grid, and a cluster is added at the free
point farthest (Manhattan) from every cluster until no free point is more
than 26 um from one (``SPARE_REACH``). The soft blockages of the window bank
channels count as free area, because repair places buffers there. The added
clusters fill the channels between the luma banks and the strips along the
macro edges, which the regular grid misses (Dowagiac-HDR Design Review,
finding B5). The spare trial (run 028) placed 44 clusters with 704 cells.

Every standard cell must lie within 30 um (Manhattan, between cell centres)
of a spare of every type. The 26 um reach of the sites leaves the rest for
the spread of a cluster and for legalization. The own distance check
(scripts/signoff_checks/spare_cells.py) measures this on the layout, checks
the contents of every cluster and reports the worst cell and its place for
each type.

11.2 Contents
-------------

Each cluster holds the 16 cells of the following table. The types follow the
cells that ECO 1 added, its 98 registers and mostly inverters, AO32, OA332,
OR2, AND-OR and NOR2 gates. The gates and tie cells are RVT for leakage, and
the flops are the block's own scan flop (LVT).

=========  =======================  =====  ===========================================
Type       Cell                     Count  Inputs
=========  =======================  =====  ===========================================
``inv``    INVx2_ASAP7_75t_R        2      A to TIEHI
``buf``    BUFx2_ASAP7_75t_R        1      A to TIEHI
``nand2``  NAND2x1_ASAP7_75t_R      1      all to TIELO
``nor2``   NOR2x1_ASAP7_75t_R       1      all to TIELO
``aoi22``  AOI22x1_ASAP7_75t_R      1      all to TIELO
``oai22``  OAI22x1_ASAP7_75t_R      1      all to TIELO
``xor2``   XOR2x1_ASAP7_75t_R       1      all to TIELO
``ao32``   AO32x1_ASAP7_75t_R       1      all to TIELO
``oa332``  OA332x1_ASAP7_75t_R      1      all to TIELO
``ao21``   AO21x1_ASAP7_75t_R       1      all to TIELO
``or2``    OR2x2_ASAP7_75t_R        1      all to TIELO
``sdfh``   SDFHx1_ASAP7_75t_L       2      D, SI and SE to TIELO, CLK on ``clk``
``tiehi``  TIEHIx1_ASAP7_75t_R      1      none
``tielo``  TIELOx1_ASAP7_75t_R      1      none
total                               16
=========  =======================  =====  ===========================================

11.3 Ties and protection
------------------------

Every input of a spare is tied to the cluster's own tie cells, and every
output is left open. The gates, the tie cells and the tie nets are
dont_touch, so repair neither sizes nor removes them. The spare flops are
not dont_touch when the clock tree is built, because the tree builder must
connect their clock pins and stops on a dont_touch instance (ODB-0370). They
hang on ``clk`` as sinks that the tree balances. flow/cts_repair.tcl sets
them dont_touch by name right after the tree, so that repair leaves them. A
spare flop is never on a scan chain.

11.4 Naming rule
----------------

Every spare instance is named ``spare_cNN_TYPE_K``, with NN the cluster, TYPE
from the table of section 11.2 and K the count within the cluster (for
example ``spare_c07_nand2_0``, ``spare_c07_sdfh_1``, ``spare_c07_tielo_0``).
The tie nets are ``spare_cNN_hi`` and ``spare_cNN_lo``. The one rule
``SPARE_NAME_PATTERN = spare_c*`` of flow/config.mk selects them, and every
script that walks the scan flops applies it: scan stitching, the floorplan
target check, the own scan check and the ECO scripts under eco/. Each leaves
the matching flops out, stops on a flop that matches the rule but drives a
net, and fails on a functional register off a chain.

11.5 Using a spare
------------------

An ECO takes a spare by disconnecting its inputs from the tie nets and
connecting them, and its output, to the changed logic. A metal-only change
may touch only wires and vias: no cell is added, moved or resized, fill
included. Sign-off's ``[frozen]`` check with ``base_layers`` holds this
against the start layout. ECO 1's scripts, in general form, are under eco/,
where eco/metal.tcl makes a metal-only ECO from an edit list of spare cells
and nets (eco/README.rst, section 4).

12 Speed grade 1100
===================

Speed grade 1100 (``dowagiac_hdr_1100``, first released as 1.2) is the block
implemented from synthesis for a functional period of 909 ps (1.1 GHz) at SS,
0.63 V and 100 C. Its function, RTL, bench, outline and pins are those of the
1.0 GHz level, so a chip can place either grade in the same slot and run the
same software. Both levels are built from the RTL in rtl/. Where sections 1,
3.2, 6.1 and 7 give 1.0 GHz, the grade reads 909 ps.

The grade is a set of overrides of the block's flow. flow/grade_1100.mk runs
the flow, check and view targets of the block in build/1100 with the block's
sources, the constraints constraints/dowagiac_hdr_1100.func.sdc and
constraints/dowagiac_hdr_1100.layout.sdc and the settings of
flow/config_1100.mk, and signoff/dowagiac_hdr_1100.toml signs it off. The
grade's files override the constraint and flow settings files of the 1.0 GHz
level and change none of them.

12.1 Scope
----------

What the grade keeps from the 1.0 GHz level and what it changes are given
in the following table. A change is made only where the grade's paths or
supply give a reason, and the reason stands beside the setting.

==============================  ==================================================  ==================================================
Item                            Speed grade 1100                                    Against the 1.0 GHz level
==============================  ==================================================  ==================================================
function and RTL                the block's RTL in rtl/                             kept
bench                           the block's bench                                   kept
outline                         197.64 x 148.23 um                                  kept
pins                            layer, shape, place and order of every pin          kept
macros                          the eight SRAMs of section 4                        kept
layer plan                      signals up to M7, M8 and M9 for the supply alone    kept
modes                           ``func``, and ``shift`` at 100 MHz                  kept
scan and clock gates            full scan in 16 chains, gates of section 6.1        kept
spare cells                     the clusters of section 11                          kept
uncertainty and OCV             30 ps setup, 8 ps hold, 5% derate                   kept
hold corner                     FF                                                  kept
port budgets                    500, 450 and 350 ps (section 7)                     kept in ps
SLVT share                      at most 32% of cells                                kept
clock tree at SS                at most 350 ps insertion, 80 ps skew                kept
static IR drop                  at most 3% per rail, and at most release 1.0's      kept, the chip's share (section 12.5)
                                drop per rail
throughput                      at most 448 cycles per block                        kept
functional period at SS         909 ps                                              1000 ps at the 1.0 GHz level
SRAM power at full load         3.3 mW per 256x64, 5.5 mW per 256x128               scaled with the clock (section 12.4)
synthesis                       run at 909 ps                                       the arithmetic built for 1.0 GHz fails at 909 ps
Vt plan, clock tree, repair     rebuilt for the grade's netlist at 909 ps           threshold swaps and sizing are the levers of the
                                                                                    near-critical classes (section 12.2)
macro placement                 that of section 8.2                                 may move where a path asks, with the path as
                                                                                    reason
M5 and M6 straps                denser where the drop needs them                    IR share (section 12.5)
==============================  ==================================================  ==================================================

12.2 Budgets
------------

The budget of a register-to-register path at SS is derived in the following
table as in section 7. Every item but the period is kept, because the
registers, the limits of the clock tree and the derates are unchanged.

==================================================  ===========  ===========
Item                                                1.0 GHz, ps  909 ps, ps
==================================================  ===========  ===========
period                                              1000         909
setup uncertainty                                   -30          -30
clock-to-output, derated 5%                         -95          -95
setup time                                          -25          -25
skew, at most                                       -80          -80
clock derate on the launch and capture branches     -20          -20
logic and wire                                      750          659
after the 5% data derate                            714          628
==================================================  ===========  ===========

A path of a given delay therefore loses 91 ps of slack, and a path from or to
a port loses the same 91 ps, because the port budgets stay in ps. The RTL
stages its logic to the 700 ps of section 7, which is more than the 628 ps
of the grade, and no pipeline stage is added. The grade closes these paths with synthesis
at 909 ps, threshold swaps and sizing. Repair keeps a setup margin of 10 ps,
so an endpoint under +101 ps at 1.0 GHz is at risk in the grade. The layout
of release 1.1 has 117 such endpoints in twelve classes (run 021,
runs/021-grade-endpoints.rst), and 116 of them would fail at 909 ps with the
same cells.

The hold margin of section 7.1 does not depend on the period and is kept,
so the signed-off hold slack at FF must again be at least 6 ps.

12.3 Throughput
---------------

The cycles per block are set by the RTL and do not change with the period.
The throughput of one instance is given in the following table for the rate
that the block sustains with two engines (section 3.2, run 059) and for the
limit of section 3.2. One sensor needs 497.7 Mpix/s.

===============================  ==============  ==============
Cycles per 16 x 16 block         1.0 GHz         909 ps
===============================  ==============  ==============
442, sustained (run 059)         579.2 Mpix/s    637.2 Mpix/s
448, the limit                   571.4 Mpix/s    628.6 Mpix/s
===============================  ==============  ==============

12.4 SRAM power
---------------

The SRAM macros have typical Liberty views only, and sign-off adds a power
at full load for each macro. The grade scales these figures with the clock,
from 3.0 to 3.3 mW for a fakeram_256x64 and from 5.0 to 5.5 mW for a
fakeram_256x128 (signoff/dowagiac_hdr_1100.limits.toml). The eight macros
then add 30.8 mW, against 28.0 mW at 1.0 GHz.

12.5 IR share
-------------

The supply budget is 3% of 0.7 V (21.0 mV) on each rail, shared between the
chip and the block. Release 1.0 takes 8.20 mV on VDD and 9.38 mV on VSS
(run 013, Dowagiac-HDR Integration Notes, section 7.4), and a chip is built
to the rest. With about 10% more current on the grid of release 1.0, the
grade would take about 9.0 and 10.3 mV, and a chip built to the share of
release 1.0 would exceed 3%. The static drop of the grade must therefore be
at or below that of release 1.0 on each rail, with the bump plan of section
9. The M5 and M6 straps are made denser where the drop needs it. The M9
straps are the supply pins and are kept.

The same share holds for the 1.0 GHz level, whose grid is that of release
1.0. Sign-off holds the worse rail to 9.38 mV as a goal of each level's
configuration. ``make ir-check`` (``grade-1100-ir-check`` for the grade)
holds VDD to 8.20 mV from the report of the same run, and its bad input, a
limit 0.01 mV under the reported drop, must fail.

The drop of the grid trials is given in the following table. The worst
points of run 022 are the two east SRAMs (VDD at
``u_search.u_luma_next_bank0``, VSS at ``u_filter.u_vector_backward``), each
far from a bump of its rail. Run 023 ran power and IR drop only.

========================================  =============  =============  =============
Grid                                      VDD, mV        VSS, mV        Run
========================================  =============  =============  =============
limit, the drop of release 1.0            8.20           9.38           013
grid of release 1.0                       8.96           10.57          022
core M6 straps doubled                    8.84           10.1           023
core and SRAM M6 straps doubled           8.23           9.52           023
core M6, SRAM M6 and M5 doubled (C)       7.92           9.26           023
C and core M5 doubled                     7.81           9.12           023
grid of the grade (C)                     7.92           9.26           025
========================================  =============  =============  =============

The grade keeps the widths of section 9 and halves three pitches: the SRAM
grid's M5 straps (0.120 um) from 1.08 to 0.54 um, its M6 straps (0.288 um)
from 2.16 to 1.08 um, and the core M6 straps (0.288 um) from 4.32 to
2.16 um, each rail counted once (flow/pdn_1100.tcl). The core M5 keeps its
pitch, because added core M5 straps reach M2 through stacked vias over the
whole core.

12.6 What the layout gives
--------------------------

The grade's layout of release 1.2 is signed off. Its results come from the
grade's sign-off run, run 025 (``SIGNOFF PASS dowagiac_hdr_1100: 29
passed``), and the own checks of the same layout, and are given in the
following table against their limits. The figures of release 2.0, with the
spare cells, are given in the Dowagiac-HDR Integration Notes, section 12. Timing is that of the extracted
layout with the 5% derate, in ``func`` at 909 ps.

=============================================  ==============================  ================================================
Target                                         Limit                           Result
=============================================  ==============================  ================================================
setup slack at SS, TT, FF, func                at least 0                      +62.4, +176.4, +228.1 ps
hold slack at SS, TT, FF                       at least 0, at FF at least      +29.8, +19.8, +11.5 ps
                                               6 ps (section 7.1)
setup slack at SS, shift, 100 MHz              at least 0                      +6,611 ps
Vt mix of cells, RVT, LVT, SLVT                SLVT at most 32%                67.0%, 27.5%, 5.5%
utilization of the core                        none                            59.8%
clock insertion delay and skew at SS           at most 350 and 80 ps           266.6 ps, 24.5 ps
power at TT, workload                          none                            86.7 mW
static IR drop, VDD and VSS                    at most 8.20 and 9.38 mV        7.92, 9.26 mV
DRC, judged rules                              no marker                       0 (87,497 stock markers, not judged)
LVS                                            clean                           clean
=============================================  ==============================  ================================================

The first trial (run 022) took the grade from synthesis to GDS at 909 ps with
the floorplan, grid, macro and pin placement and flow settings of release
1.0. Synthesis met 909 ps by its own estimate within 0.1%. It builds each sum
and product as one tree with a carry network that follows the timing, so the
blend sum is no longer a ripple of 28 cells. The router ended with no
violation, and the slack, electrical, clocks and parasitics groups of
sign-off passed. The figures of the trial are given in the following table.

=============================================  ===============================  ===============================
Figure                                         Run 022, 909 ps                  Reference
=============================================  ===============================  ===============================
cells after synthesis                          50,292                           50,988, release 1.1 at 1.0 GHz
registers                                      12,484                           12,484, release 1.1
cells resized after the clock tree             12,273, 8,333 of them            none
                                               threshold swaps
buffers inserted and removed by repair         593 and 767                      none
hold buffers inserted                          4,720                            6,771, run 013
setup slack at SS                              +34.1 ps                         +43.9 ps, release 1.1 at 1.0 GHz
hold slack at FF                               +8.2 ps, into an SRAM write      +10.2 ps, release 1.1
                                               data input
Vt mix of cells, RVT, LVT, SLVT                67.6%, 29.8%, 2.6%               71.4%, 25.8%, 2.8%, release 1.0
power at TT, workload                          86.7 mW                          79.3 mW, release 1.1
static IR drop, VDD and VSS                    8.96 and 10.57 mV                8.20 and 9.38 mV, release 1.0
=============================================  ===============================  ===============================

The worst setup path of each class at SS in run 022 is given in the
following table, beside the worst slack of the same classes in the layout of
release 1.1 less 91 ps (run 021). A class that run 021 does not list had no
endpoint under +101 ps at 1.0 GHz.

========================  ==================  ==========================
Class                     Run 022, 909 ps     Run 021, less 91 ps
========================  ==================  ==========================
merge                     +34.1 ps            -47.1 ps (blend sum)
vector filter             +35.7 ps            not listed
port ``m_axis_tready``    +37.2 ps            +9.1 ps
SAD engine                +38.5 ps            -39.9 ps (penalty product)
window broadcast          +39.1 ps            -27.8 ps
window SRAM address       +41.6 ps            -36.4 ps
========================  ==================  ==========================

The worst merge path of run 022 runs from ``short_1`` into
``scaled_low_2``. The trial has positive setup slack at SS and keeps 2.2 ps
over the 6 ps of hold at FF, but its IR drop is over the share of section
12.5 on both rails, so it is not the layout of the grade.

13 Revision history
===================

Release 1.0 (commit 754f9dd) is the block at 1.0 GHz as sections 1 to 10
give it, without the black level, whose layout of run 013 was signed off in
runs 014 and 015.

Release 1.1 (commit 8c09d45) added the black level of ECO 1 (sections 2.4,
3.4 and 5.1) as a change on the routed database of release 1.0, signed off
as the level ``dowagiac_hdr_eco1`` (runs 018 to 020). Its RTL was a patch to
release 1.0's sources. The patched RTL was synthesized, and the fan-in cones
of the 98 new registers and of the 24 changed ones (``long_1``,
``short_1``) were copied into the database. Gates left without a load were
removed. The new cells were placed near their logic with every release 1.0
cell locked, the new registers were stitched into the scan chains behind the
nearest scan flop and hung on the nearest leaf of the ungated clock tree,
and only the change was repaired and only the changed nets were routed. In
run 017 the ECO added 601 cells and removed 56, and no release 1.0 cell was
resized or moved.

Release 1.2 (commit 9ed2abc) added speed grade 1100 (section 12), release
1.1's patched RTL implemented again from synthesis at 909 ps in release 1.0's
outline and pins, and signed off in run 025.

Release 2.0 folds the black level into the block's RTL, so that rtl/ holds
release 1.1's patched sources, and withdraws the patch and the level
``dowagiac_hdr_eco1``. The stream demultiplexer writes ``header_table`` from
one always_ff process instead of two (section 5.1), with the same function.
An RTL proof compares the RTL with release 1.1's patched RTL, which is kept
in tests/formal/release_1_1/rtl/. Both speed grades are implemented from this
one RTL, ``dowagiac_hdr`` with release 1.0's settings and
``dowagiac_hdr_1100`` with those of release 1.2, and both carry the spare
cells of section 11. Two settings changed for the 1.0 GHz level, each for a
figure of its sign-off. Its layout constraints halve the early wire delay of
the nets into the SRAM data inputs for hold repair (section 7.1, run 031),
and it takes the grid with the second M5 and M6 straps that the grade
introduced (sections 9 and 12.5), because release 1.0's grid dropped
9.67 mV on VSS with the spares in place (runs 032 and 033).

Release 2.1 takes area and power back in both grades with release 2.0's
RTL, function, outline, pins, supply share and spare clusters (section
14). Synthesis gates the clocks of register enables (section 6.1), the
scan chains are ordered by clock leaf after the tree (section 6.3), each
SRAM is clocked one tree level early and hold is repaired at 10 ps in
place of 15 ps (section 7.1), the tree's buffers are sized by load, and
every cell of a port's chain is placed at its pin.

14 Area and power recovery
==========================

Release 2.0 spent one standard cell in ten on hold repair, and its flops,
clocked in every cycle, drew 59% of the power outside the SRAMs (run 043).
Release 2.1 recovers area and power at these causes, as the following table
gives.

=============================  ===========================================  ======================
Cause (run 043)                Change                                        Where
=============================  ===========================================  ======================
flops clocked every cycle      clock gates on enables of 16 bits or more    section 6.1, Makefile
skew on scan hops              chains ordered by clock leaf after the tree  section 6.3
SRAM inputs' 50 ps hold        SRAM clocked one tree level early            section 7.1
15 ps hold margin              10 ps, from the measured estimate error      section 7.1
BUFx12 tree behind gates       tree buffers BUFx4 to BUFx12, sized by load  flow/config.mk
port chains left in the core   every cell of a port's chain at its pin      flow/port_place.tcl
=============================  ===========================================  ======================

The clock gates also remove the enable multiplexers, which is most of the
fall in cell count. Power recovery after closure was tried as a downsizing
pass after global routing's repair, with setup kept at the 10 ps margin and
no threshold voltage swapped. It resized no cell, since the repairs leave
every cell with slack at its smallest size, and it is not part of the flow
(run 044). Threshold voltages follow from repair alone: at TT cell leakage
is about 1% of the power outside the SRAMs, so a swap would save almost
nothing there and cost setup at SS (Dowagiac-HDR Design Review, finding
H4). The kit's hold cells (HB1xp67 to HB4xp67) were tried for hold repair
alone and left out, because they saved 69 cells and cost 34 ps of setup at
SS (run 044).

Every standard cell is sorted into one class by
scripts/reports/cell_classes.py (``make cell-classes``), which also judges
release 2.1's targets against release 2.0's figures of the same grade
(``runs/043-classes-*.json``): at most half the hold buffers, 5% fewer cells
and 3% less cell area without the spares, and 6% less power at TT without
the SRAMs, with the SRAMs' own power not higher.
