..
   =====================================================================
   interface.rst  Dowagiac-HDR ports, stream formats and ordering
   =====================================================================

========================================
Dowagiac-HDR Interface
========================================

1 Overview
==========

Dowagiac-HDR has one clock (``clk``), one synchronous active-low reset
(``rst_n``), a 128-bit AXI4-Stream input on the north edge, a 64-bit
AXI4-Stream output on the south edge, a 40-bit frame sync chain from west to
east and scan ports. All inputs are sampled on the rising edge of ``clk`` and
all outputs change after it. Every port has a register next to its pin.

This interface is that of releases 1.1, 1.2 and 2.0, at both speed grades.
Release 1.0 has no frame parameters tile and drops every TDEST 6 tile
(section 4.5).

2 Ports
=======

The ports are listed in the following table.

============================  ====  =====  ===========================================
Port                          Dir   Edge   Function
============================  ====  =====  ===========================================
``clk``                       in    north  core clock, 1.0 GHz, or 909 ps for speed
                                           grade 1100
``rst_n``                     in    north  synchronous reset, active low
``s_axis_tdata[127:0]``       in    north  input stream data
``s_axis_tdest[2:0]``         in    north  tile type (section 4)
``s_axis_tlast``              in    north  last beat of a tile
``s_axis_tvalid``             in    north  input beat valid
``s_axis_tready``             out   north  input beat accepted
``m_axis_tdata[63:0]``        out   south  three U16.4 pixels
``m_axis_tlast``              out   south  last beat of a block
``m_axis_tuser``              out   south  first beat of a frame
``m_axis_tvalid``             out   south  output beat valid
``m_axis_tready``             in    south  output beat accepted
``sync_in[39:0]``             in    west   frame sync and timestamp from the west
``sync_out[39:0]``            out   east   ``sync_in`` delayed by one cycle
``scan_en``                   in    north  scan shift enable
``scan_in[15:0]``             in    north  scan chain inputs
``scan_out[15:0]``            out   south  scan chain outputs
============================  ====  =====  ===========================================

A beat is transferred on a rising edge at which TVALID and TREADY are both
high. ``sync_out`` carries ``sync_in`` one cycle later, bit for bit, and is not
interpreted. The ``sync_out`` pins sit at the same offsets and in the same bit
order on the east edge as the ``sync_in`` pins on the west edge, so that
abutted instances chain.

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains are
stitched in the layout (Dowagiac-HDR Specification, section 6.3).

3 Frames, blocks and steps
==========================

A frame of the current exposure has a raw size of 16W x 16H Bayer pixels and is
processed in blocks of 16 x 16 raw pixels, which are 8 x 8 pixels of binned
luma. W is from 2 to 240 and H from 2 to 135. Block (r, c) has number
k = rW + c, and the frame has N = WH blocks in raster order.

The source supplies, for each frame, the luma and raw data of its two
neighbouring frames of the other exposure (the previous frame P and the next
frame N) and the raw data of the current frame C. The block sends one header
per frame and then the tiles of the frame in steps. Step k of a frame carries,
in this order:

1. the luma strips that the search of block k needs, if k < N:
   for c = 0 the strips -2 to 2 of block row r, otherwise strip c + 2, each
   strip for P (TDEST 1) and at once for N (TDEST 2), as P(-2), N(-2),
   P(-1), N(-1) up to P(2), N(2);
2. for pixel block j = k - W - 2, if j >= 0: the raw strips that block j
   needs, for c_j = 0 the strips -1 to 1 of its block row, otherwise strip
   c_j + 1, each strip for P (TDEST 3) and at once for N (TDEST 4), as
   P(-1), N(-1), P(0), N(0), P(1), N(1), followed by the current block j
   (TDEST 5).

The source sends the frame parameters tile (section 4.5) directly after
each header, ahead of step 0.

A frame has N + W + 2 steps. When the next frame has the same W and H, its
header and its step 0 follow the whole of step N - 1, and its step i
carries the pixel tiles of the earlier frame's step N + i for i < W + 2. A
frame whose W or H differ from those of the frame before it is sent only after
every raw strip and current block of the earlier frames: the source first sends
the pending pixel tiles in block order, then the new header. A frame of the
same W and H may also follow in this way. After the last frame the source
sends its remaining pixel tiles in block order.

The source may insert gaps between beats anywhere.

4 Tiles
=======

The tiles are listed in the following table. A tile ends with TLAST on its
last beat.

=====  ============================================  =====
TDEST  Content                                       Beats
=====  ============================================  =====
0      frame header                                  2
1      luma strip of P, 8 columns by 24 rows          12
2      luma strip of N                               12
3      raw strip of P, 16 columns by 28 rows          56
4      raw strip of N                                56
5      current block, 16 by 16 raw pixels            32
6      frame parameters                              1
7      reserved, consumed up to TLAST and dropped     any
=====  ============================================  =====

4.1 Frame header
----------------

The fields of beat 0 of the header are given in the following table. Reserved
bits must be zero and are ignored.

==========  ================  =============================================
Bits        Field             Meaning
==========  ================  =============================================
31:0        ``start``         start code, 32'h4844_5246
39:32       ``width``         W, blocks per row, 2 to 240
47:40       ``height``        H, block rows, 2 to 135
48          ``current_long``  1 when the current frame is the long exposure
67:56       ``ratio``         exposure ratio g, U4.8
79:72       ``lambda``        cost weight of the vector length, U8
86:80       ``threshold``     consistency threshold, U7
103:88      ``pending``       current blocks of earlier frames still to come
112:104     ``table[14]``     blend weight, U1.8
121:113     ``table[15]``     blend weight, U1.8
==========  ================  =============================================

Beat 1 carries ``table[i]`` in bits 9i + 8 to 9i for i = 0 to 13. A blend
weight above 256 is stored as 256. ``pending`` is the number of current blocks
(TDEST 5 tiles) of earlier frames that the source sends after this header. It
is used only after a reset (section 7). A short TDEST 5 tile is not counted,
and a long one counts once.

4.2 Luma strip
--------------

Luma strip s of block row r holds the binned luma of columns 8s to 8s + 7 and
rows 8r - 8 to 8r + 15 of P or N, as U8. Beat j (0 to 11) carries the column
pair p = j / 3 and the band b = j mod 3. Bits 63:0 hold column 8s + 2p and bits
127:64 column 8s + 2p + 1. Byte i of each half is row 8r - 8 + 8b + i. The
source repeats the nearest edge pixel for rows and columns outside the frame.

4.3 Raw strip
-------------

Raw strip s of block row r holds the raw pixels of columns 16s to 16s + 15 and
rows 16r - 6 to 16r + 21 of P or N. Beat j (0 to 55) carries row 16r - 6 + j / 2
and columns 16s + 8(j mod 2) to 16s + 8(j mod 2) + 7. Lane i (bits 16i + 11 to
16i) holds column 16s + 8(j mod 2) + i as U12, and bits 16i + 15 to 16i + 12 are
zero. For a position outside the frame the source repeats the nearest edge
Bayer quad: a column x < 0 reads column x mod 2, a column x >= 16W reads
16W - 2 + (x mod 2), and rows alike. The Bayer phase therefore holds.

4.4 Current block
-----------------

The current block j holds raw pixels of C. Beat j (0 to 31) carries row j / 2
and columns 8(j mod 2) to 8(j mod 2) + 7 of the block, in lanes as for a raw
strip.

4.5 Frame parameters
--------------------

The frame parameters tile carries the black levels of one frame in a single
beat, whose fields are given in the following table. Reserved bits must be
zero and are ignored.

==========  ===================  ==================================================
Bits        Field                Meaning
==========  ===================  ==================================================
11:0        ``black_current``    B_C, black level of the current frame C, U12
15:12       reserved
27:16       ``black_neighbour``  B_N, black level of the neighbours P and N, U12
127:28      reserved
==========  ===================  ==================================================

The tile is taken only as the first tile after an accepted header, and its
levels belong to that header's frame. A frame without it gets levels of 0.
The block subtracts the levels from the current and interpolated pixels
before the merge (Dowagiac-HDR Specification, section 2.4). Release 1.0
drops every TDEST 6 tile, so a source that sends the tile also works with
release 1.0.

5 Output
========

Each block gives 86 beats in raster order of its 256 pixels. Beat b carries
pixels 3b, 3b + 1 and 3b + 2 in bits 19:0, 39:20 and 59:40, each U16.4. Pixel n
is raw pixel (16c + n mod 16, 16r + n / 16) of the frame. The last beat carries
pixel 255 alone. Unused lanes and bits 63:60 are zero. TLAST marks the last
beat of a block and TUSER the first beat of a frame. Blocks leave in frame and
block order. TDATA, TLAST and TUSER hold while TVALID is high and TREADY low.

The pixels of a frame are merged after its black levels are subtracted
(section 4.5). Where no TDEST 6 tile follows a header, the levels are 0 and
the output is that of release 1.0, beat for beat.

6 Ordering and contention
=========================

Requests that meet on one resource are resolved as follows.

* Luma strip writes and search reads of one window bank: the search reads only
  strips that are complete, and a strip is written only to a slot that the
  search has released, so the order of a read and a write in one cycle is
  free. The bank serves the search first, and a write waits.
* Raw strip or current block writes and interpolator reads of one raw SRAM:
  likewise, reads are served first and the order is free.
* A tile whose slot is not free: its first beat waits, and all beats behind
  it wait too. The luma ring holds 21 strips for each neighbour, the raw ring
  4 and the current block buffer 2 blocks.
* A header while three frames are in flight (accepted and not yet sent in
  full on the output): the header waits.
* Output backpressure: the pixel path stops when the output queue is full,
  then the raw ring fills, then the input waits. The search continues while
  its luma strips are in.

A beat that waits stays in the input buffer, which takes up to two more beats
behind it before ``s_axis_tready`` goes low. Apart from reset (section 7),
``s_axis_tready`` is low only for these waits.

Given the source order of section 3, no wait lasts for ever.

7 Reset
=======

``rst_n`` is registered at its pin. The logic is in reset for every cycle in
which that register holds a low value. ``rst_n`` must be low for at least four
consecutive rising edges (the pin register, the clock gate enable register,
the reset at the gated registers and the read data register of each SRAM
wrapper).

The ports behave as follows in reset.

==================  ==============================================================
Port                Behaviour
==================  ==============================================================
``s_axis_tready``   low from the first rising edge at which ``rst_n`` is low,
                    high from the second rising edge at which ``rst_n`` is high
``m_axis_tvalid``   low from the second rising edge at which ``rst_n`` is low
``sync_out``        keeps forwarding ``sync_in``
``scan_out``        low
==================  ==============================================================

SRAM contents are not cleared. A beat is never accepted while the logic is in
reset. After reset the block drops every beat until it finds the first beat
of a header: TDEST 0, TLAST low and the start code in bits 31:0. It accepts that
header if W and H are in range, and otherwise drops it and goes on hunting.
After the accepted header it drops every TDEST 3, 4 and 5 tile until
``pending`` current blocks (TDEST 5 tiles) have passed, so that the tiles of
frames cut by the reset are not taken for the new frame's. Luma strips are
taken from that header on. Output resumes with block 0 of the frame of that
header.

8 Malformed input
=================

The block handles tiles that break section 4, and the frame parameters tile
in every place, as the following table shows.

========================================================  ===============================================
Input                                                     Outcome
========================================================  ===============================================
TDEST 7                                                   consumed up to TLAST and dropped
tile of TDEST 1 to 5 that ends early (short)              dropped; the next tile of that TDEST is
                                                          written to the same place
tile of TDEST 1 to 5 that does not end on its last beat   its first beats are used; the rest are
(long)                                                    dropped up to TLAST
header that ends after beat 0                             dropped
header with a wrong start code                            dropped up to TLAST
header with W or H out of range                           dropped
header longer than two beats                              used; the rest are dropped up to TLAST
TDEST 6, one beat, first tile after an accepted header    B_C and B_N of that header's frame taken
TDEST 6, more beats, first tile after an accepted header  beat 0 taken, the rest dropped up to TLAST
TDEST 6 anywhere else, in the hunt after reset included   consumed up to TLAST and dropped
frame with no TDEST 6 tile after its header               B_C = B_N = 0
========================================================  ===============================================

A dropped header or a short tile changes no state other than words of a free
slot, so the source must send it again before the next tile of the frame.
Any tile start after the header closes the window of the parameters tile, a
dropped header and a short tile included, so the parameters tile must follow
the accepted header directly.
