..
   =====================================================================
   integration.rst  Dowagiac-HDR integration notes
   =====================================================================

========================================
Dowagiac-HDR Integration Notes
========================================

1 Macro
=======

Dowagiac-HDR reconstructs HDR video for one 8 MP sensor and is delivered as a
flat ASAP7 hard macro for 1.0 GHz (Dowagiac-HDR Specification, section 1). A
row of four abutted instances serves the four sensors of the chip. The macro
measures 197.64 x 148.23 um (29,296 um2) and contains 61,607 placed cells,
12,386 registers and eight SRAM macros (six fakeram_256x64 and two
fakeram_256x128). Of the placed cells 71.4% are RVT, 25.8% LVT and 2.8% SLVT,
and together with the tap cells and the macros they fill 59.9% of the core.
The macro has one clock (``clk``), one supply (VDD, 0.7 V at TT) and one
ground (VSS). Its signals are routed on M2 to M7, with M1 only at cell pins, and its supply grid uses M1,
M2 and M5 to M9. The signal pins are on M5 on the north and south edges and on
M4 on the west and east edges, and the supply pins are the M9 straps. The
block needs no configuration other than the in-band frame header
(Dowagiac-HDR Interface, section 4.1).

Sections 1 to 9 give the macro of release 1.0. Sections 10 and 11 give
releases 1.1 and 1.2, and section 12 gives release 2.0, the release that a
chip takes now. The figures of sections 1 to 9 come from the layout of run
013 (commit f0a354a) and from the views written from it, unless a section
names another source. In this layout the one cell on the net of each port,
other than ``clk`` and the scan ports, is moved to its pin after global
placement (section 3.3). Its figures come from the slack, electrical, clock tree,
parasitics, power and IR drop checks of sign-off, from the own checks (clock
tree, scan shift, scan enable, reset X check, Vt share, utilization) and from
the view checks, all of which pass on this layout.

The same layout, rebuilt from clean clones with the same DEF digest
(dd03c4d0), passed two full sign-off runs. Run 014 ran the full sign-off and
wrote the sign-off record (runs/signoff.csv), with 29 checks passed. Run 015
is release 1.0. ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit 754f9dd passed 30 checks under the release bars, together with the own
checks, the long run and the view checks. DRC found no marker in the judged
rules. The deck runs on 60 of the die's 300 windows and counts 82,104 markers
in 15 rules that stock blocks also break, which are not judged. LVS is clean,
and the report gives the antenna check as not applicable. The slack, clock
tree, power, IR drop, model, hand-off constraint and abutment figures of run
015 are those of run 013 (runs/015-release.rst).

1.1 Views
---------

The views are listed in the following table. The text views are committed in
views/. ``make views`` builds the GDS, the routed netlist and the parasitics
into build/views, which is not committed. The three corners share one SPEF,
because the kit has one set of extraction rules, so the corners differ in
their libraries alone. The DEF and the GDS behind the views carry the
digests that the report of the release sign-off holds, and ``make
views-signed`` checks both against it (run 015).

+------------------------------+---------------+----------------------------------------------+
| File                         | Folder        | Contents                                     |
+==============================+===============+==============================================+
| dowagiac_hdr.lef             | views/        | abstract: outline, signal pins, supply pins, |
|                              |               | obstructions                                 |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr_SS.lib          | views/        | Liberty model at SS, 0.63 V, 100 C (library  |
|                              |               | dowagiac_hdr_SS)                             |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr_TT.lib          | views/        | Liberty model at TT, 0.70 V, 25 C            |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr_FF.lib          | views/        | Liberty model at FF, 0.77 V, 0 C             |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.pin_order.txt   | views/        | signal pins by edge, in order, with layer    |
|                              |               | and offset                                   |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.func.sdc        | views/        | functional mode, 1.0 GHz, ``scan_en`` held   |
|                              |               | at 0                                         |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.shift.sdc       | views/        | scan shift mode, 100 MHz, ``scan_en`` held   |
|                              |               | at 1                                         |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.gds             | build/views/  | layout, with the digest that sign-off        |
|                              |               | recorded                                     |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.v               | build/views/  | routed netlist                               |
+------------------------------+---------------+----------------------------------------------+
| dowagiac_hdr.spef            | build/views/  | extracted parasitics, one file for SS, TT    |
|                              |               | and FF                                       |
+------------------------------+---------------+----------------------------------------------+

The Liberty models describe the functional mode. They were written without a
driving cell on any input, so the top applies its own drivers. The setup and
hold constraints of the models hold the derates of the block, and the timing
of the top applies its cell derate to their clock-to-output arcs, as for any
cell. Against the flat block with its extracted parasitics, the models differ
by at most 1.06, 0.51 and 0.49 ps at SS, TT and FF over 630 port values per
corner, each time on the late clock-to-output of a ``sync_out`` bit (run
013). With a BUFx4 driver on each input on both sides, they differ by at most
2.35 ps at SS, 1.48 ps at TT and 1.52 ps at FF, again on the late
clock-to-output of a ``sync_out`` bit, where the model gives the larger delay
(run 013). The limit is 10 ps.

2 Pins
======

2.1 Pins by edge
----------------

The signal pins are spread over the edges as the following table shows
(pin-order file and LEF of run 013, the same as in runs 010 and 011).
Offsets are pin centres in um from the south-west corner, x on the north and
south edges and y on the west and east edges. Each signal pin is a rectangle
0.024 um wide and 0.096 um deep at the outline.

+-------+-------+-----------+------+-------------------+----------------------------+
| Edge  | Layer | Pitch, um | Pins | Span, um          | Interfaces                 |
+=======+=======+===========+======+===================+============================+
| north | M5    | 0.624     | 153  | 51.372 to 146.220 | input stream, clock,       |
|       |       |           |      |                   | reset, scan inputs         |
+-------+-------+-----------+------+-------------------+----------------------------+
| south | M5    | 0.576     | 84   | 74.844 to 122.652 | output stream, scan        |
|       |       |           |      |                   | outputs                    |
+-------+-------+-----------+------+-------------------+----------------------------+
| west  | M4    | 1.392     | 40   | 46.908 to 101.196 | sync chain input           |
+-------+-------+-----------+------+-------------------+----------------------------+
| east  | M4    | 1.392     | 40   | 46.908 to 101.196 | sync chain output          |
+-------+-------+-----------+------+-------------------+----------------------------+

The order of the pins within each edge is given in the following table. The
pin-order file lists every pin with its offset.

+-------+----------------------------+--------------------+----------------------------------+
| Edge  | Pins                       | Offsets, um        | Order                            |
+=======+============================+====================+==================================+
| north | ``s_axis_tdata[127:0]``    | 51.372 to 140.604  | bit 0 westmost, rising by one    |
|       |                            |                    | pitch                            |
+-------+----------------------------+--------------------+----------------------------------+
| north | ``scan_in[15:0]``          | 53.868 to 143.724  | among the data pins, 5.6 to 6.2  |
|       |                            |                    | um apart, bit 0 westmost         |
+-------+----------------------------+--------------------+----------------------------------+
| north | ``clk``                    | 98.796             | between ``s_axis_tdata[67]`` and |
|       |                            |                    | ``s_axis_tdata[68]``             |
+-------+----------------------------+--------------------+----------------------------------+
| north | ``s_axis_tdest[2:0]``,     | 141.228 to 144.972 | in this order, ``scan_in[15]``   |
|       | ``s_axis_tlast``,          |                    | after ``s_axis_tlast``           |
|       | ``s_axis_tvalid``,         |                    |                                  |
|       | ``s_axis_tready``          |                    |                                  |
+-------+----------------------------+--------------------+----------------------------------+
| north | ``rst_n``, ``scan_en``     | 145.596, 146.220   | eastmost                         |
+-------+----------------------------+--------------------+----------------------------------+
| south | ``m_axis_tdata[63:0]``     | 74.844 to 119.772  | bit 0 westmost, rising by one    |
|       |                            |                    | pitch                            |
+-------+----------------------------+--------------------+----------------------------------+
| south | ``scan_out[15:0]``         | 75.996 to 121.500  | among the data pins, 2.9 to 3.5  |
|       |                            |                    | um apart, bit 0 westmost         |
+-------+----------------------------+--------------------+----------------------------------+
| south | ``m_axis_tlast``,          | 120.348 to 122.652 | in this order, ``scan_out[15]``  |
|       | ``m_axis_tuser``,          |                    | after ``m_axis_tuser``           |
|       | ``m_axis_tvalid``,         |                    |                                  |
|       | ``m_axis_tready``          |                    |                                  |
+-------+----------------------------+--------------------+----------------------------------+
| west  | ``sync_in[39:0]``          | 46.908 to 101.196  | bit i at 46.908 + 1.392 i        |
+-------+----------------------------+--------------------+----------------------------------+
| east  | ``sync_out[39:0]``         | 46.908 to 101.196  | bit i at 46.908 + 1.392 i        |
+-------+----------------------------+--------------------+----------------------------------+

2.2 Abutment
------------

``sync_out[i]`` sits on the east edge at the same height as ``sync_in[i]`` on
the west edge, 46.908 + 1.392 i um above the south edge, both on M4. Two
instances placed side by side in the same orientation, with their south edges
aligned and a pitch of 197.64 um, therefore join every ``sync_out[i]`` of the
west instance to ``sync_in[i]`` of the east instance through the touching pin
shapes, without routing. ``make views`` stops if any bit differs in height
between the two edges. Instances of different orientations do not chain,
because a flip about the horizontal axis reverses the bit order and moves the
bus by 0.126 um.

Each instance registers the bus once, so the chain has a latency of one cycle
per instance. The top drives ``sync_in`` of the westmost instance and takes
``sync_out`` of the eastmost one under the port budgets of section 3.1. The
timing between neighbours is given in section 3.3.

3 Port timing
=============

3.1 Ports
---------

The hand-off constraints give every port a budget outside the macro, counted
from the mean clock arrival at the registers of the macro (section 4). In
functional mode the budgets are 500 ps for the input stream, reset and scan
ports, 450 ps for the output stream and 350 ps each way for the sync chain,
with 30 ps of setup and 8 ps of hold uncertainty. In shift mode each port has
3,000 ps (Dowagiac-HDR Specification, section 7).

The port timing of the Liberty models of run 013 is given by interface in the
following table. Setup and hold are the largest constraint among the inputs of
the interface, and the clock-to-output range runs from the earliest to the
latest of its outputs. The values are read from the model tables at 20 ps of
transition on ``clk`` and on the inputs, with 4 fF of load on each output in
addition to the capacitance of the pin itself, which the timing tool adds.
They count from the rising edge at the ``clk`` pin of the macro, so they
contain its clock insertion delay, and a negative setup lets data arrive after
that edge. The derate of the top is not applied. The tables of the models
cover clock transitions up to 306 ps, input transitions up to the
max_transition of each input (at least 282 ps) and output loads up to 92 fF,
or 184 fF on ``scan_out``.

+---------------+--------+-----------+----------+---------------------+
| Interface     | Corner | Setup, ps | Hold, ps | Clock to output, ps |
+===============+========+===========+==========+=====================+
| input stream  | SS     | 74.4      | 129.3    | 359.3 to 384.0      |
+---------------+--------+-----------+----------+---------------------+
|               | TT     | 36.0      | 101.0    | 261.2 to 274.6      |
+---------------+--------+-----------+----------+---------------------+
|               | FF     | 16.3      | 88.3     | 204.3 to 212.4      |
+---------------+--------+-----------+----------+---------------------+
| output stream | SS     | 193.0     | 139.4    | 321.7 to 469.9      |
+---------------+--------+-----------+----------+---------------------+
|               | TT     | 117.9     | 110.8    | 234.6 to 330.5      |
+---------------+--------+-----------+----------+---------------------+
|               | FF     | 82.9      | 94.6     | 183.2 to 250.7      |
+---------------+--------+-----------+----------+---------------------+
| sync chain    | SS     | 55.1      | 89.0     | 420.7 to 607.8      |
+---------------+--------+-----------+----------+---------------------+
|               | TT     | 34.3      | 74.9     | 305.8 to 429.2      |
+---------------+--------+-----------+----------+---------------------+
|               | FF     | 21.4      | 72.5     | 240.5 to 327.4      |
+---------------+--------+-----------+----------+---------------------+
| reset         | SS     | -18.1     | 133.8    | none                |
+---------------+--------+-----------+----------+---------------------+
|               | TT     | -27.4     | 105.0    | none                |
+---------------+--------+-----------+----------+---------------------+
|               | FF     | -31.3     | 90.0     | none                |
+---------------+--------+-----------+----------+---------------------+
| scan          | SS     | 41.5      | 120.5    | 298.5 to 395.0      |
+---------------+--------+-----------+----------+---------------------+
|               | TT     | 7.8       | 97.6     | 221.3 to 285.4      |
+---------------+--------+-----------+----------+---------------------+
|               | FF     | -9.4      | 85.6     | 175.1 to 222.9      |
+---------------+--------+-----------+----------+---------------------+

The setup and hold of the output stream are those of ``m_axis_tready``, and
the clock-to-output of the input stream is that of ``s_axis_tready``.
``scan_en`` has no arcs, because the functional mode holds it constant. The
scan arcs are those of the functional mode. Scan shift itself is timed at 100
MHz by the shift constraints (section 6).

The pin capacitance in the TT model of run 013 is given in the following
table. The capacitance of an output is the wire from its output buffer, and it
counts in the load of its clock-to-output arc. The largest input value is that
of ``scan_en`` (17.8 fF), which is left out of the move to the pins and drives
five repair and hold cells, the farthest 84 um from the pin.

+----------------------------------------------+-----------+-----------------+
| Pins                                         | Direction | Capacitance, fF |
+==============================================+===========+=================+
| ``clk``                                      | in        | 10.6            |
+----------------------------------------------+-----------+-----------------+
| ``s_axis_tdata``, ``s_axis_tdest``,          | in        | 0.7 to 4.9      |
| ``s_axis_tlast``, ``s_axis_tvalid``          |           |                 |
+----------------------------------------------+-----------+-----------------+
| ``s_axis_tready``                            | out       | 1.1             |
+----------------------------------------------+-----------+-----------------+
| ``m_axis_tdata``, ``m_axis_tlast``,          | out       | 0.2 to 1.7      |
| ``m_axis_tuser``, ``m_axis_tvalid``          |           |                 |
+----------------------------------------------+-----------+-----------------+
| ``m_axis_tready``                            | in        | 1.0             |
+----------------------------------------------+-----------+-----------------+
| ``sync_in``                                  | in        | 0.8 to 1.4      |
+----------------------------------------------+-----------+-----------------+
| ``sync_out``                                 | out       | 0.4 to 3.2      |
+----------------------------------------------+-----------+-----------------+
| ``rst_n``                                    | in        | 1.0             |
+----------------------------------------------+-----------+-----------------+
| ``scan_en``                                  | in        | 17.8            |
+----------------------------------------------+-----------+-----------------+
| ``scan_in``                                  | in        | 0.9 to 7.0      |
+----------------------------------------------+-----------+-----------------+
| ``scan_out``                                 | out       | 0.3 to 1.5      |
+----------------------------------------------+-----------+-----------------+

3.2 Minimum period
------------------

The models of run 013 give a minimum period on ``clk`` of 956.2 ps at SS,
704.5 ps at TT and 570.3 ps at FF. It covers the block's internal paths under
the functional constraints, with the 30 ps setup uncertainty and the derates.
At SS it leaves 43.8 ps of margin at the 1.0 GHz of sign-off, which is the
worst setup slack that sign-off of run 013 found, on a path inside the merge
unit (``u_merge.blend_high_4`` into ``u_merge.sum_high_5``). At TT and FF the
worst setup slack of sign-off, +230.4 and +296.0 ps, lies on the path from
the input ``m_axis_tready``, which the port budget of section 3.1 governs and
the minimum period leaves out. The port budgets are fixed in ps and were not
checked at any other period.

The worst internal hold slack of run 013 is +10.2 ps at FF, into a write data
input of a luma SRAM. It covers the 6 ps that the hold margin of the block
keeps for a top whose own parasitics on the ports and the ``clk`` pin move
the internal hold (Dowagiac-HDR Specification, section 7.1).

3.3 Two abutted instances
-------------------------

``make views-abutment`` (scripts/views/abutment.tcl) times the sync chain
between two abutted instances with the SS, TT and FF models in sta. The
abutment wire is taken as zero length, so each ``sync_out[i]`` drives only the
pin capacitance of ``sync_in[i]`` of its neighbour. Both ``clk`` pins share
one ideal edge with 20 ps of transition, the uncertainty is 30 ps for setup
and 8 ps for hold, and the model arcs take the 5% derate of the block. The
check fails on a negative margin or on a transition above the max_transition
that the model gives a ``sync_in`` pin. The results of run 013 are given in
the following table, before any skew that the top leaves between the two
``clk`` pins. All three corners pass.

+--------+------------------+-----------------+---------------------------------+
| Corner | Setup margin, ps | Hold margin, ps | Worst transition at ``sync_in`` |
|        |                  |                 | against its limit, ps           |
+========+==================+=================+=================================+
| SS     | 310.2 (bit 35)   | 309.1 (bit 1)   | 38.9 against 319.7 (bit 0)      |
+--------+------------------+-----------------+---------------------------------+
| TT     | 529.7 (bit 35)   | 209.3 (bit 1)   | 25.1 against 319.7 (bit 0)      |
+--------+------------------+-----------------+---------------------------------+
| FF     | 649.5 (bit 35)   | 147.5 (bit 1)   | 18.2 against 319.7 (bit 0)      |
+--------+------------------+-----------------+---------------------------------+

At SS the worst setup path launches at ``sync_out[35]`` with a derated,
falling clock-to-output of 636.4 ps into 3.4 fF and meets a setup of 23.4 ps,
against 970 ps. At FF the worst hold path leaves ``sync_out[1]`` after
226.8 ps and meets 71.4 ps of hold plus the 8 ps uncertainty. The top may
therefore let the clock of the receiving instance lead by up to 310.2 ps at
SS and lag by up to 147.5 ps at FF.

The layout of run 010 failed this check at SS, with 289.7 ps against 265.0 ps
at ``sync_in[38]``. Its port buffers stood up to 190 um from their pins, and
the models lumped the wire between into the pin capacitance, up to 20.3 fF on
a ``sync_in`` pin and 40.3 fF on a ``sync_out`` pin. The layout flow now
moves the one cell on the net of each port to the row of its pin after global
placement, other than for ``clk`` and the scan ports. That cell is the port
buffer, or the inverter that ``sync_in[13]`` and ``sync_in[15]`` drive in
place of one (runs/013-port-cells.rst). In the final layout of run 013 the
first cell on each of these 283 pins stands a median of 4 um from the pin and
at most 40 um (``s_axis_tdest[0]``). Every ``sync_in`` pin has its first cell
within 9.4 um, so the ``sync_in`` pins carry 0.8 to 1.4 fF. The ``sync_out``
buffers stand a median of 5.0 um from their pins, but 13 of the 40 stand 10 to
23.5 um away. The farthest, that of ``sync_out[0]``, gives the largest
``sync_out`` capacitance (3.2 fF) and so the worst transition in the table
above, at ``sync_in[0]`` of the neighbour. Distances are measured along x plus
y, from the pin centre to the origin of the cell in the final DEF.

4 Clock
=======

``clk`` is the only clock. The clock tree of the macro has 410 buffers and
reaches the 12,386 registers, the three clock gates and the eight SRAM clock
pins. The insertion delay and skew found by the own clock check of run 013 are
given in the following table. The check times the routed block with its
extracted parasitics from the ``clk`` port, driven by the BUFx4 of the
functional constraints, and leaves the derates out. Skew is taken over the
registers and the SRAM clock pins, against limits of 350 ps of insertion delay
and 80 ps of skew at SS, which are met. The last column is the mean arrival at
the registers that the sign-off of run 013 measured for the port budgets.

+--------+--------------------+----------+---------------+------------------+
| Corner | Registers and SRAM | Skew, ps | Clock gate    | Mean arrival at  |
|        | clock pins, ps     |          | pins, ps      | sign-off, ps     |
+========+====================+==========+===============+==================+
| SS     | 233.9 to 262.6     | 28.6     | 86.3 to 122.7 | 238.4            |
+--------+--------------------+----------+---------------+------------------+
| TT     | 170.7 to 194.9     | 24.3     | 63.4 to 89.0  | 174.3            |
+--------+--------------------+----------+---------------+------------------+
| FF     | 134.3 to 157.2     | 22.9     | 50.5 to 69.7  | 138.0            |
+--------+--------------------+----------+---------------+------------------+

The hand-off constraints give the budgets with the clock pin of
``u_search.gen_engine[1].u_engine.s1_vector[1]$_DFF_P_`` as the reference
pin. Its arrival comes within 0.09 ps of the mean at every corner (238.4,
174.2 and 138.1 ps at SS, TT and FF, build/views/reference.txt). The port
slacks under the hand-off constraints differ from those under the source
constraints by at most 0.517, 0.420 and 0.332 ps at SS, TT and FF, against a
limit of 2 ps (run 013).

The port budgets count from the mean arrival, so a register of the top that
sends to or receives from a port of the macro must be balanced against the
insertion delay of the macro. Its clock must arrive later than the clock at
the ``clk`` pin of the macro by the mean arrival measured from that pin. The
sign-off figures run from the clock source through the BUFx4 on ``clk``.
Measured from the pin itself on the netlist and parasitics of run 013
(build/views/dowagiac_hdr.v and build/views/dowagiac_hdr.spef) with sta, the
mean arrival is as given in the following table, together with the
clock tree path that the models carry on ``clk`` for a rising edge.

+--------+-------------------+---------------------+----------------------+
| Corner | Mean arrival,     | Mean arrival, 20 ps | Clock tree path of   |
|        | ideal edge at     | transition at       | the models at 20 ps, |
|        | ``clk``, ps       | ``clk``, ps         | ps                   |
+========+===================+=====================+======================+
| SS     | 205.6             | 211.5               | 199.0 to 235.4       |
+--------+-------------------+---------------------+----------------------+
| TT     | 153.4             | 158.4               | 148.9 to 179.0       |
+--------+-------------------+---------------------+----------------------+
| FF     | 124.2             | 128.1               | 119.8 to 147.2       |
+--------+-------------------+---------------------+----------------------+

The port arcs of the models already contain the insertion delay, so the top
must not add a latency for the macro. The ``clk`` pin has 10.5 to 10.8 fF of
capacitance, and its minimum pulse width at SS is 85 ps high and 87 ps low.

5 Reset
=======

``rst_n`` is synchronous and active low, and is registered at its pin. It must
be low for at least four consecutive rising edges of ``clk``: one for the pin
register, one for the clock gate enable register, one at the gated registers
and one for the read data registers of the SRAM wrappers (Dowagiac-HDR
Specification, section 6.2). The ports behave as given in the following table
while the logic is in reset (Dowagiac-HDR Interface, section 7).

+-------------------+--------------------------------------------------------------+
| Port              | Behaviour                                                    |
+===================+==============================================================+
| ``s_axis_tready`` | low from the first rising edge at which ``rst_n`` is low,    |
|                   | high from the second rising edge at which ``rst_n`` is high  |
+-------------------+--------------------------------------------------------------+
| ``m_axis_tvalid`` | low from the second rising edge at which ``rst_n`` is low    |
+-------------------+--------------------------------------------------------------+
| ``sync_out``      | keeps forwarding ``sync_in``                                 |
+-------------------+--------------------------------------------------------------+
| ``scan_out``      | low                                                          |
+-------------------+--------------------------------------------------------------+

SRAM contents are not cleared. The stream source may keep sending through a
reset, because the block accepts no beat while in reset and afterwards drops
all beats until the first beat of a frame header. It then drops raw strips and
current blocks until the number of current blocks given in the ``pending``
field of the header has passed, so that tiles of frames cut by the reset are
not taken for the new frame. Output resumes with block 0 of the frame of that
header.

6 Test
======

Scan is full. All 12,386 registers are scan flops in sixteen chains, which the
layout flow stitches by location after global placement. Chain i runs from
``scan_in[i]`` on the north edge to ``scan_out[i]`` on the south edge. Each
scan flop passes its inverted output to the next stage, so a bit shifted in
reaches ``scan_out`` unchanged on a chain with an even number of stages and
inverted on a chain with an odd number. The chains are listed in the following
table, from the scan chain record that the layout flow of run 013 wrote with
its results (scan_chains.txt), which also gives the order of the registers in
each chain.

+-------+----------------------------+-----------------------------+--------+---------------+
| Chain | Input, north edge, um      | Output, south edge, um      | Stages | Bit at output |
+=======+============================+=============================+========+===============+
| 0     | ``scan_in[0]`` at 53.868   | ``scan_out[0]`` at 75.996   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 1     | ``scan_in[1]`` at 60.108   | ``scan_out[1]`` at 78.876   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 2     | ``scan_in[2]`` at 65.724   | ``scan_out[2]`` at 82.332   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 3     | ``scan_in[3]`` at 71.964   | ``scan_out[3]`` at 85.212   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 4     | ``scan_in[4]`` at 78.204   | ``scan_out[4]`` at 88.092   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 5     | ``scan_in[5]`` at 83.820   | ``scan_out[5]`` at 90.972   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 6     | ``scan_in[6]`` at 90.060   | ``scan_out[6]`` at 94.428   | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 7     | ``scan_in[7]`` at 95.676   | ``scan_out[7]`` at 97.308   | 775    | inverted      |
+-------+----------------------------+-----------------------------+--------+---------------+
| 8     | ``scan_in[8]`` at 101.916  | ``scan_out[8]`` at 100.188  | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 9     | ``scan_in[9]`` at 107.532  | ``scan_out[9]`` at 103.068  | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 10    | ``scan_in[10]`` at 113.772 | ``scan_out[10]`` at 106.524 | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 11    | ``scan_in[11]`` at 119.388 | ``scan_out[11]`` at 109.404 | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 12    | ``scan_in[12]`` at 125.628 | ``scan_out[12]`` at 112.284 | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 13    | ``scan_in[13]`` at 131.868 | ``scan_out[13]`` at 115.164 | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 14    | ``scan_in[14]`` at 137.484 | ``scan_out[14]`` at 118.620 | 774    | unchanged     |
+-------+----------------------------+-----------------------------+--------+---------------+
| 15    | ``scan_in[15]`` at 143.724 | ``scan_out[15]`` at 121.500 | 775    | inverted      |
+-------+----------------------------+-----------------------------+--------+---------------+

The own scan shift check of run 013 shifted 12,430 bits through all sixteen
chains of the routed netlist in the simulator without a mismatch.

Shift runs at 100 MHz with ``scan_en`` high. In this mode sign-off of run 013
found +6,550 ps of setup slack at SS and the same hold slack as in functional
mode (+34.5, +20.1 and +10.2 ps at SS, TT and FF). In functional mode
``scan_en`` must be held low, since the clock gates take it as their test
enable and the functional constraints hold it at 0. Both modes hold
``scan_en`` constant, so no mode times its change. ``scan_en`` must therefore
change at least 10 ns before the next rising edge of ``clk``. The assertion
``scan_enable_check`` (tb/scan_enable_check.sv) holds this rule in the
testbench, the scan shift simulation and the reset X check, and fails the
simulation when a rising edge of ``clk`` comes less than 10 ns after a change
of ``scan_en``. In the scan shift simulation of run 013 the enable rises 15 ns
before the first shift edge and the check passes. Its bad input, ``make
own-bad-scan-enable``, raises the enable 2 ns before an edge and fails as
intended.

7 Power
=======

7.1 Supply pins
---------------

VDD and VSS each have nine M9 straps, 1.6 um wide at a pitch of 21.6 um,
running from y = 2.151 to 146.079 um. The VSS straps are centred at x = 4.86 +
21.6 k um and the VDD straps at x = 8.06 + 21.6 k um, for k = 0 to 8. They are
the supply pins of the LEF. Below them each rail has M8 straps 1.6 um wide
every 10.8 um, and the rest of the grid is given in the Dowagiac-HDR
Specification, section 9.

7.2 Current
-----------

The block draws 79.1 mW at TT in the workload run of the sign-off of run 013,
averaged over 46.4 us of traffic. At 0.7 V this is 113.0 mA on each rail. The
parts are given in the following table.

+----------------------+-----------+-------------+
| Part                 | Power, mW | Current, mA |
+======================+===========+=============+
| SRAM macros (eight)  | 50.66     | 72.37       |
+----------------------+-----------+-------------+
| registers            | 16.54     | 23.63       |
+----------------------+-----------+-------------+
| clock network        | 6.24      | 8.92        |
+----------------------+-----------+-------------+
| combinational logic  | 5.67      | 8.10        |
+----------------------+-----------+-------------+
| total                | 79.11     | 113.01      |
+----------------------+-----------+-------------+

7.3 Feed
--------

The static IR drop of the block was found with the rails fed from bumps on the
M9 straps (signoff/dowagiac_hdr.toml, power sources). The chip must feed the
straps at these points or more densely. There are four rows of bumps, 34 um
apart, the outer rows over the SRAMs. Each bump is 16 um long along its strap
and stands for five feed points of 1.6 x 1.6 um at steps of 3.6 um. Along a
row the bumps take VDD and VSS in turn, and the next row starts with the other
rail, so each rail has a bump every 43.2 um along a row, 18 bumps and 90 feed
points in all. The bump centres are given in the following table.

+-----+-------+------------------------------------+------------------------------------+
| Row | y, um | VDD bumps at x, um                 | VSS bumps at x, um                 |
+=====+=======+====================================+====================================+
| 1   | 22.9  | 8.06, 51.26, 94.46, 137.66, 180.86 | 26.46, 69.66, 112.86, 156.06       |
+-----+-------+------------------------------------+------------------------------------+
| 2   | 57.0  | 29.66, 72.86, 116.06, 159.26       | 4.86, 48.06, 91.26, 134.46, 177.66 |
+-----+-------+------------------------------------+------------------------------------+
| 3   | 91.0  | as row 1                           | as row 1                           |
+-----+-------+------------------------------------+------------------------------------+
| 4   | 125.0 | as row 2                           | as row 2                           |
+-----+-------+------------------------------------+------------------------------------+

At the workload each bump carries 6.3 mA on average. The instance pitch of
197.64 um is not a multiple of the 21.6 um strap pitch, so the bumps of
abutted instances do not form one regular array, and the bump map of the chip
must follow the straps of each instance.

7.4 IR drop
-----------

The supply budget is 3% of 0.7 V (21.0 mV) on each rail, shared between the
chip and the block. The static drop of run 013, with ideal sources at the feed
points of section 7.3, is given in the following table with what it leaves for
the chip up to the bumps.

+------+-----------------+------------------------------------+------------------+
| Rail | Drop in the     | Worst point                        | Left for the     |
|      | block           |                                    | chip             |
+======+=================+====================================+==================+
| VDD  | 8.20 mV, 1.17%  | ``u_search.u_luma_next_bank0`` at  | 12.8 mV, 1.83%   |
|      |                 | (187.1, 125.1)                     |                  |
+------+-----------------+------------------------------------+------------------+
| VSS  | 9.38 mV, 1.34%  | ``u_filter.u_vector_backward`` at  | 11.6 mV, 1.66%   |
|      |                 | (187.1, 22.9)                      |                  |
+------+-----------------+------------------------------------+------------------+

8 Obstructions
==============

The LEF of run 013 obstructs the whole outline, from (0, 0) to (197.64,
148.23) um, on each metal layer from M1 to M9 and on the six threshold-voltage
implant layers. It defines no other keep-out and no halo. The cells of the
block stand at least 2.16 um inside the outline, and its M7 to M9 straps end
at least 2.15 um inside it, but its M5 and M6 supply ring and straps come to
within 0.47 um of the outline. What the top may do over the block is given in
the following table.

+---------------------+------------------------------------+----------------------------+
| Layers              | Inside the outline                 | Use in the block           |
+=====================+====================================+============================+
| M1 to M3            | nothing                            | cell rails, signal routing |
+---------------------+------------------------------------+----------------------------+
| M4                  | nothing, the ``sync`` pins are     | signal routing, SRAM pins, |
|                     | reached at the west and east edges | ``sync`` pins              |
+---------------------+------------------------------------+----------------------------+
| M5                  | nothing, the north and south pins  | signal routing, straps,    |
|                     | are reached at their edges         | north and south pins       |
+---------------------+------------------------------------+----------------------------+
| M6, M7              | nothing                            | signal routing, straps     |
+---------------------+------------------------------------+----------------------------+
| M8                  | nothing                            | straps                     |
+---------------------+------------------------------------+----------------------------+
| M9                  | no routing, supply from above onto | straps, supply pins        |
|                     | the straps                         |                            |
+---------------------+------------------------------------+----------------------------+
| LVTN, LVTP, RVTN,   | no cells of the top                | threshold-voltage implants |
| RVTP, SLVTN, SLVTP  |                                    |                            |
+---------------------+------------------------------------+----------------------------+

The top routes nothing over the block. It reaches each signal pin from outside
the outline on the layer of the pin, and the supply only from above, through
V9 onto the M9 straps. Although the block routes no signal on M8 or M9, the
abstract blocks both layers in full, so the grid of the chip on these layers
must end at the outline of the row.

9 Estimates
===========

The following figures rest on estimates or assumptions.

* SRAM timing. The fakeram macros have a typical Liberty view only. Their arcs
  are used at every corner with a cell delay derate of 0.90 early and 1.10
  late, twice the 5% of the other cells (constraints/dowagiac_hdr.func.sdc and
  constraints/dowagiac_hdr.shift.sdc), and the SS and FF models inherit them.
* SRAM power. Of the 50.7 mW in the SRAMs, 22.7 mW come from the typical
  Liberty and 28.0 mW from the figures that the sign-off configuration sets
  per macro, 3.0 mW for a fakeram_256x64 and 5.0 mW for a fakeram_256x128
  (signoff/dowagiac_hdr.limits.toml).
* Activity. The power of section 7.2 uses the activity of the workload bench,
  simulated without cell delays, so glitch power is left out.
* IR drop. The drop of section 7.4 is static, with ideal sources at the feed
  points. It leaves out the package, the bumps, the chip's grid and dynamic
  drop.
* Feed. The bump plan of section 7.3 is an assumption of the block and must
  be matched by the chip.
* Abutment. The timing of section 3.3 rests on the models alone. Two abutted
  instances have not been checked as one layout for DRC or LVS.

10 Release 1.1 (ECO 1)
======================

Release 2.0 (section 12) supersedes release 1.1, which is kept at its commit
8c09d45.

Release 1.1 subtracts a black level from each exposure before the merge
(Dowagiac-HDR Specification, section 2.4). The levels of each frame come in a
frame parameters tile (TDEST 6) of one beat, which the source sends directly
after the frame's header (Dowagiac-HDR Interface, section 4.5). A frame
without the tile gets levels of 0 and the output of release 1.0, beat for
beat. Release 1.0 drops every TDEST 6 tile, so a source that sends it works
with either release. The change adds 98 registers and no port, and it is made
on the routed layout of release 1.0 with every release 1.0 cell locked.

The LEF abstract is byte-identical to that of release 1.0, so the outline,
the pins, the obstructions and the supply pins of sections 2, 7.1 and 8 hold.
The Liberty models, the hand-off SDC, the routed netlist, the SPEF and the GDS
are delivered again, the text views in views/eco1/ and the others in
build/eco1/views/. The new registers join the scan chains behind
their nearest scan flops, and the scan chain record that the ECO writes
(scan_chains.txt) gives the new order. The changes at the chip are listed in
the following table.

+------------------------+--------------------------------+--------------------------------+
| Item                   | Release 1.1                    | Change at the chip             |
+========================+================================+================================+
| stream source          | frame parameters tile (TDEST   | sends B_C and B_N of each      |
|                        | 6) after each header           | frame                          |
+------------------------+--------------------------------+--------------------------------+
| dowagiac_hdr.lef       | byte-identical to release 1.0  | none                           |
+------------------------+--------------------------------+--------------------------------+
| Liberty models at SS,  | views/eco1/                    | replace those of release 1.0   |
| TT and FF              |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| hand-off SDC of func   | views/eco1/                    | replace those of release 1.0   |
| and shift              |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| GDS, routed netlist,   | build/eco1/views/              | replace those of release 1.0   |
| SPEF                   |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| scan chains            | 98 more stages, chain record   | scan patterns built from the   |
|                        | of the ECO                     | new record                     |
+------------------------+--------------------------------+--------------------------------+

Release 1.1 is commit 8c09d45. The figures of its layout are given in the
following table beside those of release 1.0. They come from the full
sign-off of the ECO's layout (run 018, which wrote the record), its release
run (run 019, SIGNOFF PASS, 31 passed) and the own checks and view checks
against run 018's report (runs/018-eco1-signoff.rst). From a clean clone of
8c09d45, ``make signoff SIGNOFF_ARGS=--release`` signed off both releases
with the same figures and ``make views`` gave views equal to those committed
(run 020).

+------------------------------------+------------------------+--------------------------------------+
| Figure                             | Release 1.0 (run 015)  | Release 1.1                          |
+====================================+========================+======================================+
| placed cells                       | 61,607                 | 62,152                               |
+------------------------------------+------------------------+--------------------------------------+
| cells added and removed by the ECO | none                   | 601 added, 56 removed,               |
|                                    |                        | 0 resized, 0 moved                   |
+------------------------------------+------------------------+--------------------------------------+
| registers                          | 12,386                 | 12,484                               |
+------------------------------------+------------------------+--------------------------------------+
| utilization of the core            | 59.9%                  | 60.2%                                |
+------------------------------------+------------------------+--------------------------------------+
| setup slack at SS, func            | +43.8 ps               | +43.9 ps                             |
+------------------------------------+------------------------+--------------------------------------+
| setup slack at SS, shift           | +6,550 ps              | +6,550 ps                            |
+------------------------------------+------------------------+--------------------------------------+
| hold slack at SS, TT and FF        | +34.5, +20.1, +10.2 ps | +29.4, +18.9, +10.2 ps               |
+------------------------------------+------------------------+--------------------------------------+
| clock insertion delay and skew at  | 262.6 ps, 28.6 ps      | 262.9 ps, 28.3 ps                    |
| SS                                 |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| power at TT, workload              | 79.1 mW                | 79.3 mW                              |
+------------------------------------+------------------------+--------------------------------------+
| static IR drop, VDD and VSS        | 1.17%, 1.34%           | 1.17%, 1.34%                         |
+------------------------------------+------------------------+--------------------------------------+
| models against flat timing, no     | 1.06, 0.51, 0.49 ps    | 1.05, 0.50, 0.49 ps                  |
| driver                             |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| models against flat timing, BUFx4  | 2.35, 1.48, 1.52 ps    | 2.35, 1.48, 1.52 ps                  |
| driver                             |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| hand-off SDC against the source    | 0.517, 0.420, 0.332 ps | 0.093, 0.260, 0.148 ps               |
| constraints                        |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| two abutted instances, setup at SS | +310.2 ps, +147.5 ps   | +310.2 ps, +147.5 ps                 |
| and hold at FF                     |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| DRC, judged rules and stock        | 0, 82,104 in 15 rules  | 0, 82,478 in 15 rules                |
| markers                            |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| LVS                                | clean                  | clean                                |
+------------------------------------+------------------------+--------------------------------------+
| scan chain stages                  | 774 or 775 a chain,    | 12,484 in all                        |
|                                    | 12,386 in all          |                                      |
+------------------------------------+------------------------+--------------------------------------+
| sign-off verdict                   | SIGNOFF PASS, 30       | SIGNOFF PASS, 31 passed (run 019)    |
|                                    | passed                 |                                      |
+------------------------------------+------------------------+--------------------------------------+

11 Speed grade 1100 (release 1.2)
=================================

Release 2.0 (section 12) supersedes release 1.2, which is kept at its commit
9ed2abc.

Speed grade 1100 is the block of release 1.1 implemented again from
synthesis for a functional period of 909 ps (1.1 GHz) at SS (Dowagiac-HDR
Specification, section 12). Its function is that of release 1.1, and its
outline, pins, pin order, supply pins and port budgets are those of release
1.0, so a chip can place either grade in the same slot and run the same
software. The netlist, the placement, the clock tree, the scan chains and the
timing views are new. The grade's layout is signed off (run 025).

11.1 Clock
----------

``clk`` runs at 909 ps in functional mode and at 100 MHz in shift mode, with
30 ps of setup and 8 ps of hold uncertainty and the 5% derate as before. The
port budgets of section 3.1 stay in ps, so each port keeps its budget outside
the macro and the part of the period inside the macro is 91 ps shorter. The
rule of section 6 that ``scan_en`` changes at least 10 ns before the next
rising edge of ``clk`` holds unchanged.

The clock tree is built again for the grade. The mean arrival at the
registers against which the top balances its port registers (section 4) is
therefore new, and the figures of section 4 must be taken from the grade.
They are given in the following table.

+-----------------------------------------+-----------------------------+---------------------------------------------+
| Figure                                  | Earlier release             | Speed grade 1100                            |
+=========================================+=============================+=============================================+
| clock insertion delay and skew at SS    | 262.9 ps, 28.3 ps           | 266.6 ps, 24.5 ps (run 025)                 |
|                                         | (release 1.1)               |                                             |
+-----------------------------------------+-----------------------------+---------------------------------------------+
| mean arrival at sign-off, SS, TT, FF    | 238.4, 174.3, 138.0 ps      | 245.0, 178.6, 141.6 ps (run 025)            |
|                                         | (release 1.0, section 4)    |                                             |
+-----------------------------------------+-----------------------------+---------------------------------------------+
| minimum period of the models at SS      | 956.2 ps (release 1.0,      | 846.6 ps (views of run 025)                 |
|                                         | section 3.2)                |                                             |
+-----------------------------------------+-----------------------------+---------------------------------------------+
| two abutted instances, setup margin at  | +310.2 ps, +147.5 ps        | +265.9 ps, +127.5 ps (views of run 025)     |
| SS and hold margin at FF                | (releases 1.0 and 1.1)      |                                             |
+-----------------------------------------+-----------------------------+---------------------------------------------+

11.2 Views
----------

The views of the grade are made as for release 1.0 (section 1.1), from the
extraction of the grade's signed-off layout. The text views (the Liberty
models at SS, TT and FF, the hand-off SDC of both modes, the LEF and the
pin-order file) are committed in views/1100/ by ``make
grade-1100-views-update``, and the GDS, the routed netlist and the SPEF stay
in build/1100/views/. The functional hand-off SDC gives 909 ps. ``make
grade-1100-checks`` holds the outline and pins of the grade's LEF and its
pin-order file equal to the committed views of release 1.0, and a copy with
one pin moved by 1 nm and a pin order with one offset changed must each
fail. The limits of the model and hand-off constraint comparisons
are those of release 1.0 (10 ps and 2 ps). The grade's models differ
from flat timing by at most 0.70, 0.41 and 0.47 ps at SS, TT and FF without
a driver and 1.69, 1.56 and 1.44 ps with the BUFx4 driver, and its hand-off
SDC differs from the source constraints by at most 1.16, 0.29 and 0.51 ps
(views of run 025). The grade's LEF is byte-identical to release 1.0's.

The layout flow stitches the scan chains of the grade again by location, so
the order of the registers in each chain is new. The scan chain record of the
grade (scan_chains.txt) gives it.

11.3 Power and Vt mix
---------------------

The power of the grade at TT in the workload run is 86.7 mW, against
79.3 mW of release 1.1 (run 019), and its current on each rail at 0.7 V is
123.8 mA (run 025). The sign-off configuration sets the SRAM power at full load
to 3.3 mW for a fakeram_256x64 and 5.5 mW for a fakeram_256x128, scaled with
the clock from the 3.0 and 5.0 mW of section 9, so the eight macros add
30.8 mW against 28.0 mW.

The static IR drop of the grade is held at or below that of release 1.0 on
each rail (8.20 mV on VDD and 9.38 mV on VSS), so the share that section 7.4
leaves for the chip (12.8 and 11.6 mV) holds with either grade. The M9
straps, the supply pins and the feed of section 7.3 are unchanged. The drop
of the grade is 7.92 mV on VDD and 9.26 mV on VSS (run 025), with denser M5
and M6 straps over the SRAMs and in the core M6 (specification, section
12.5).

Of the 60,604 standard cells of the grade, 67.0% are RVT, 27.5% LVT and
5.5% SLVT (run 025), against 71.4%, 25.8% and 2.8% in release 1.0. The
SLVT share is held to at most 32%.

11.4 Changes at the chip
------------------------

What the chip changes for the grade is given in the following table.

+------------------------+--------------------------------+--------------------------------+
| Item                   | Speed grade 1100               | Change at the chip             |
+========================+================================+================================+
| clock period of the    | 909 ps at SS in functional     | the slot's clock runs at       |
| slot                   | mode, shift at 100 MHz         | 909 ps                         |
+------------------------+--------------------------------+--------------------------------+
| SRAM power budget      | 3.3 and 5.5 mW per macro at    | power budget of the slot       |
|                        | full load                      | raised to the grade's figure   |
+------------------------+--------------------------------+--------------------------------+
| Liberty models at SS,  | views/1100/                    | replace those of release 1.1   |
| TT and FF              |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| hand-off SDC of func   | views/1100/                    | replace those of release 1.1   |
| and shift              |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| GDS, routed netlist,   | build/1100/views/              | replace those of release 1.1   |
| SPEF                   |                                |                                |
+------------------------+--------------------------------+--------------------------------+
| clock balancing        | new mean arrival (section      | port registers of the top      |
|                        | 11.1)                          | balanced to the grade          |
+------------------------+--------------------------------+--------------------------------+
| scan chains            | new order, chain record of the | scan patterns built from the   |
|                        | grade                          | new record                     |
+------------------------+--------------------------------+--------------------------------+

What stays as in release 1.1 is given in the following table.

+------------------------+------------------------------------------------------------------+
| Item                   | Speed grade 1100                                                 |
+========================+==================================================================+
| outline                | 197.64 x 148.23 um, the slot of release 1.0                      |
+------------------------+------------------------------------------------------------------+
| pins and pin order     | layer, shape, place and order of every pin as in section 2       |
+------------------------+------------------------------------------------------------------+
| supply straps and feed | M9 straps of section 7.1, bump plan of section 7.3               |
+------------------------+------------------------------------------------------------------+
| IR share               | block drop at or below 8.20 mV on VDD and 9.38 mV on VSS         |
+------------------------+------------------------------------------------------------------+
| port budgets           | 500, 450 and 350 ps in functional mode, 3,000 ps in shift mode   |
+------------------------+------------------------------------------------------------------+
| software               | function, frame header and parameters tile of release 1.1        |
+------------------------+------------------------------------------------------------------+

The figures of the grade's layout are given in the following table beside
those of release 1.1. They come from the grade's sign-off run, run 025.

+------------------------------------+------------------------+--------------------------------------------+
| Figure                             | Release 1.1 (run 019)  | Speed grade 1100                           |
+====================================+========================+============================================+
| functional period at SS            | 1000 ps                | 909 ps                                     |
+------------------------------------+------------------------+--------------------------------------------+
| placed cells                       | 62,152                 | 60,604                                     |
+------------------------------------+------------------------+--------------------------------------------+
| registers                          | 12,484                 | 12,484                                     |
+------------------------------------+------------------------+--------------------------------------------+
| utilization of the core            | 60.2%                  | 59.8%                                      |
+------------------------------------+------------------------+--------------------------------------------+
| setup slack at SS, TT and FF, func | +43.9, +230.2,         | +62.4, +176.4, +228.1 ps                   |
|                                    | +295.6 ps              |                                            |
+------------------------------------+------------------------+--------------------------------------------+
| setup slack at SS, shift           | +6,550 ps              | +6,611 ps                                  |
+------------------------------------+------------------------+--------------------------------------------+
| hold slack at SS, TT and FF        | +29.4, +18.9, +10.2 ps | +29.8, +19.8, +11.5 ps                     |
+------------------------------------+------------------------+--------------------------------------------+
| power at TT, workload              | 79.3 mW                | 86.7 mW                                    |
+------------------------------------+------------------------+--------------------------------------------+
| static IR drop, VDD and VSS        | 1.17%, 1.34%           | 1.13%, 1.32% (7.92 and 9.26 mV)            |
+------------------------------------+------------------------+--------------------------------------------+
| DRC, judged rules                  | 0                      | 0                                          |
+------------------------------------+------------------------+--------------------------------------------+
| LVS                                | clean                  | clean                                      |
+------------------------------------+------------------------+--------------------------------------------+
| sign-off verdict                   | SIGNOFF PASS, 31       | SIGNOFF PASS, 29 passed (run 025)          |
|                                    | passed (run 019)       |                                            |
+------------------------------------+------------------------+--------------------------------------------+

12 Release 2.0
==============

Release 2.0 is the base that a chip's next tape-out takes. The black level
of release 1.1 is part of the block's RTL (Dowagiac-HDR Specification,
section 2.4), and both speed grades are implemented from that one RTL:
``dowagiac_hdr`` at 1.0 GHz with the settings of release 1.0, and
``dowagiac_hdr_1100`` at 909 ps with those of release 1.2 (synthesis at
909 ps and the denser grid of flow/pdn_1100.tcl). Both keep the outline,
pins, pin order, macro set and layer plan of release 1.0, so release 2.0 is
a drop-in for releases 1.1 and 1.2 at either speed grade. Each level is
built again from synthesis, so its netlist, placement, clock tree, scan
chains and timing views are new.

12.1 What the chip keeps
------------------------

What stays as in releases 1.1 and 1.2 is given in the following table. Each
level's LEF and pin-order file are compared with those of release 1.0, which
views/slot/ keeps, and a copy with one pin moved by 1 nm and a pin order
with one offset changed must each fail (``make slot-checks``). Sign-off holds
the worse rail of each level to 9.38 mV, and ``make ir-check`` holds VDD to
8.20 mV.

+--------------------------+--------------------------------------------------------------------+
| Item                     | Release 2.0, both speed grades                                     |
+==========================+====================================================================+
| function                 | that of releases 1.1 and 1.2, frame header and frame parameters    |
|                          | tile included (Dowagiac-HDR Interface)                             |
+--------------------------+--------------------------------------------------------------------+
| outline and abstract     | 197.64 x 148.23 um, the slot of release 1.0, with the obstructions |
|                          | of section 8                                                       |
+--------------------------+--------------------------------------------------------------------+
| pins and pin order       | layer, shape, place and order of every pin as in section 2         |
+--------------------------+--------------------------------------------------------------------+
| supply pins and feed     | M9 straps of section 7.1, bump plan of section 7.3                 |
+--------------------------+--------------------------------------------------------------------+
| supply share             | block drop at or below 8.20 mV on VDD and 9.38 mV on VSS           |
+--------------------------+--------------------------------------------------------------------+
| port budgets             | 500, 450 and 350 ps in functional mode, 3,000 ps in shift mode     |
+--------------------------+--------------------------------------------------------------------+
| clock                    | 1.0 GHz or 909 ps in functional mode, 100 MHz in shift mode, and   |
|                          | the ``scan_en`` rule of section 6                                  |
+--------------------------+--------------------------------------------------------------------+

12.2 What the chip gains
------------------------

What release 2.0 adds against releases 1.1 and 1.2 is given in the
following table.

+------------------------+--------------------------------------+--------------------------------------+
| Item                   | Release 2.0                          | Against releases 1.1 and 1.2         |
+========================+======================================+======================================+
| spare cells            | clusters of 16 cells for metal-only  | none                                 |
|                        | ECOs inside the macro, at both speed |                                      |
|                        | grades (section 12.3)                |                                      |
+------------------------+--------------------------------------+--------------------------------------+
| RTL                    | one RTL with the black level, from   | release 1.1 was an ECO on release    |
|                        | which both speed grades are built    | 1.0's layout, and release 1.2 was    |
|                        |                                      | built from its patched copy          |
+------------------------+--------------------------------------+--------------------------------------+
| stream demultiplexer   | ``header_table`` written from one    | two processes, which a strict        |
|                        | process (IEEE 1800-2017, section     | simulator rejects; the function is   |
|                        | 9.2.2.4)                             | unchanged                            |
+------------------------+--------------------------------------+--------------------------------------+
| hand-off SDC of shift  | compared with its source at SS, TT   | not compared                         |
|                        | and FF, within 2 ps, as the          |                                      |
|                        | functional one is                    |                                      |
+------------------------+--------------------------------------+--------------------------------------+

The function is that of release 1.1. An RTL proof compares the RTL of
release 2.0 with release 1.1's patched RTL, and the bench, hardened for
release 2.0, runs the cases of release 1.1, ``levels`` included.

The views are delivered again for both levels. What the chip changes is
given in the following table.

+------------------------+--------------------------------------+--------------------------------------+
| Item                   | Release 2.0                          | Change at the chip                   |
+========================+======================================+======================================+
| Liberty models at SS,  | views/ and views/1100/               | replace those of releases 1.1 and    |
| TT and FF              |                                      | 1.2                                  |
+------------------------+--------------------------------------+--------------------------------------+
| hand-off SDC of func   | views/ and views/1100/               | replace those of releases 1.1 and    |
| and shift              |                                      | 1.2                                  |
+------------------------+--------------------------------------+--------------------------------------+
| GDS, routed netlist,   | build/views/ and build/1100/views/   | replace those of releases 1.1 and    |
| SPEF                   |                                      | 1.2                                  |
+------------------------+--------------------------------------+--------------------------------------+
| clock balancing        | new mean arrival at each speed grade | port registers of the top balanced   |
|                        |                                      | to the level used                    |
+------------------------+--------------------------------------+--------------------------------------+
| scan chains            | new order, chain record of each      | scan patterns built from the new     |
|                        | level                                | record                               |
+------------------------+--------------------------------------+--------------------------------------+

12.3 Spare cells at the top level
---------------------------------

The chip needs no spare cells for the macro. Each instance holds its own in
clusters of 16 cells inside its outline, placed so that every standard cell
of the block has a spare of every type within 30 um (Dowagiac-HDR
Specification, section 11). A metal-only ECO of the block changes only
wires and vias inside the outline, so the abstract, the pins and every cell
of the macro stay in place, and the chip takes the new GDS, netlist and SPEF
of the macro. Spare cells of the top's own logic are not part of the macro.

The spare gates and tie cells have tied inputs and open outputs, so they
draw leakage only. The two spare flops of each cluster are clock sinks of
``clk``, which the tree of the macro balances, and they are never on a scan
chain, so the chain lengths and the scan ports are those of the functional
registers alone. The figures of section 12.4 include the spares.

12.4 Figures
------------

The figures of both levels of release 2.0 are given in the following table
beside those of release 1.1 (run 019) and release 1.2 (run 025). The Vt
mix, utilization and clock tree of release 1.1 come from the own checks of
its sign-off run 018, and its model, hand-off constraint and abutment
figures from the views of run 018. Those of release 1.2 come from the own
checks of run 025 and the views of run 024, on the same layout. Cells are
counted without macros, tap, fill and decap cells.

+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| Figure                                 | Release 1.1 (run 019)        | Release 1.2 (run 025)        | Release 2.0, 1.0 GHz (run 033) | Release 2.0, 909 ps (run 032)  |
+========================================+==============================+==============================+================================+================================+
| setup slack at SS, TT and FF, func     | +43.9, +230.2, +295.6 ps     | +62.4, +176.4, +228.1 ps     | +37.6, +191.0, +269.1 ps       | +32.5, +155.9, +216.3 ps       |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| hold slack at SS, TT and FF            | +29.4, +18.9, +10.2 ps       | +29.8, +19.8, +11.5 ps       | +30.0, +19.8, +13.0 ps         | +30.3, +20.2, +9.9 ps          |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| setup slack at SS, shift               | +6,550 ps                    | +6,611 ps                    | +6,499 ps                      | +6,595 ps                      |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| Vt mix of cells, RVT, LVT, SLVT        | 71.5%, 25.6%, 2.9%           | 67.0%, 27.5%, 5.5%           | 68.0%, 29.9%, 2.2%             | 67.8%, 29.3%, 2.9%             |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| utilization of the core                | 60.2%                        | 59.8%                        | 60.1%                          | 60.1%                          |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| clock insertion delay and skew at SS   | 262.9 ps, 28.3 ps            | 266.6 ps, 24.5 ps            | 268.9 ps, 25.9 ps              | 263.9 ps, 17.5 ps              |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| power at TT, workload                  | 79.3 mW                      | 86.7 mW                      | 79.1 mW                        | 86.9 mW                        |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| static IR drop, VDD and VSS            | 8.19, 9.38 mV (1.17%, 1.34%) | 7.92, 9.26 mV (1.13%, 1.32%) | 7.22, 8.43 mV (1.03%, 1.20%)   | 7.93, 9.27 mV (1.13%, 1.32%)   |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| models against flat timing, no driver, | 1.05, 0.50, 0.49 ps          | 0.70, 0.41, 0.47 ps          | 1.22, 0.59, 0.51 ps            | 0.85, 0.56, 0.57 ps            |
| SS, TT, FF                             |                              |                              |                                |                                |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| models against flat timing, BUFx4      | 2.35, 1.48, 1.52 ps          | 1.69, 1.56, 1.44 ps          | 5.33, 4.91, 3.46 ps            | 1.95, 1.46, 1.45 ps            |
| driver, SS, TT, FF                     |                              |                              |                                |                                |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| hand-off SDC of func against its       | 0.093, 0.260, 0.148 ps       | 1.16, 0.29, 0.51 ps          | 0.212, 0.331, 0.125 ps         | 0.246, 0.906, 0.140 ps         |
| source, SS, TT, FF                     |                              |                              |                                |                                |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| hand-off SDC of shift against its      | not compared                 | not compared                 | 0.212, 0.331, 0.125 ps         | 0.246, 0.906, 0.140 ps         |
| source, SS, TT, FF                     |                              |                              |                                |                                |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| two abutted instances, setup at SS and | +310.2 ps, +147.5 ps         | +265.9 ps, +127.5 ps         | +283.7 ps, +125.8 ps           | +313.8 ps, +119.4 ps           |
| hold at FF                             |                              |                              |                                |                                |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| standard cells, spares included        | 62,152, no spares            | 60,604, no spares            | 62,291                         | 61,378                         |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+
| standard cells without spares          | 62,152                       | 60,604                       | 61,587                         | 60,674                         |
+----------------------------------------+------------------------------+------------------------------+--------------------------------+--------------------------------+

13 Release 2.1
==============

Release 2.1 takes area and power back in both speed grades with release
2.0's RTL, function, outline, pins, pin order, supply share and spare
clusters, so it is a drop-in for release 2.0 at either grade. Everything
that section 12.1 lists stays, each level's LEF is byte-identical to
release 1.0's and its 317 pins equal, and the static drop of each level
stays within 8.20 mV on VDD and 9.38 mV on VSS. Both levels are built
again from synthesis, so their netlists, placement, clock trees, scan
chain order and timing views are new (Dowagiac-HDR Specification,
section 14).

13.1 What the chip gains
------------------------

The power and area of both levels, beside release 2.0's, are given in the
following table (runs 043, 045 and 046; power at TT with the workload
bench).

+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| Figure                                 | 2.0, 1.0 GHz         | 2.1, 1.0 GHz         | 2.0, 909 ps          | 2.1, 909 ps          |
+========================================+======================+======================+======================+======================+
| power at TT, total                     | 79.1 mW              | 71.0 mW              | 86.9 mW              | 77.7 mW              |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| power at TT without the SRAMs          | 28.5 mW              | 20.3 mW              | 31.3 mW              | 22.1 mW              |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| SRAM power at TT                       | 50.7 mW              | 50.6 mW              | 55.6 mW              | 55.6 mW              |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| standard cells without spares          | 61,587               | 45,180               | 60,674               | 46,333               |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| standard-cell area without spares      | 9,475 um2            | 8,137 um2            | 9,471 um2            | 8,172 um2            |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| utilization of the core                | 60.1%                | 55.3%                | 60.1%                | 55.4%                |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| Vt mix of cells, RVT, LVT, SLVT        | 68.0%, 29.9%, 2.2%   | 58.3%, 38.1%, 3.7%   | 67.8%, 29.3%, 2.9%   | 56.8%, 37.1%, 6.1%   |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+
| hold buffers                           | 6,246                | 1,790                | 6,037                | 1,784                |
+----------------------------------------+----------------------+----------------------+----------------------+----------------------+

The chip's supply current at TT (0.7 V) falls with the power, by 11.6 mA
for each instance at 1.0 GHz and 13.1 mA at 909 ps. The flops are a
smaller share of the cells, so the share of LVT and SLVT cells rises, and
the leakage at TT stays near 1.09 mW at both grades, almost all of it in
the SRAMs.

13.2 What the chip changes
--------------------------

What the chip takes anew from release 2.1 is given in the following table.

+------------------------+--------------------------------------+--------------------------------------+
| Item                   | Release 2.1                          | Change at the chip                   |
+========================+======================================+======================================+
| Liberty models, hand-  | views/ and views/1100/               | replace those of release 2.0         |
| off SDC of both modes  |                                      |                                      |
+------------------------+--------------------------------------+--------------------------------------+
| GDS, routed netlist,   | build/views/ and build/1100/views/   | replace those of release 2.0         |
| SPEF                   |                                      |                                      |
+------------------------+--------------------------------------+--------------------------------------+
| clock balancing        | new mean arrival at each speed grade | port registers of the top balanced   |
|                        |                                      | to the level used                    |
+------------------------+--------------------------------------+--------------------------------------+
| scan chains            | chains ordered by clock leaf, each   | scan patterns built from the new     |
|                        | starting at the flop nearest its     | chain record; ports and lengths are  |
|                        | ``scan_in`` pin                      | unchanged                            |
+------------------------+--------------------------------------+--------------------------------------+
| clock gates            | 626 more gates inside the macro,     | none: ``scan_en`` opens them in      |
|                        | each opened by ``scan_en``           | shift, as section 6 requires         |
+------------------------+--------------------------------------+--------------------------------------+

The block's hold at FF is +8.6 ps at 1.0 GHz and +9.3 ps at 909 ps, within
the 6 ps that a top must leave for its own parasitics on the block's ports
and clock pin. The SRAMs are clocked one tree level before the flops
inside the macro; this is internal to the block and its timing views.

13.3 Figures
------------

The timing, model and abutment figures of release 2.1 are given in the
following table beside those of release 2.0 (runs 033 and 032).

+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| Figure                                 | 2.0, 1.0 GHz (run 033)       | 2.1, 1.0 GHz (run 045)       | 2.0, 909 ps (run 032)        | 2.1, 909 ps (run 046)        |
+========================================+==============================+==============================+==============================+==============================+
| setup slack at SS, TT and FF, func     | +37.6, +191.0, +269.1 ps     | +40.5, +231.3, +291.2 ps     | +32.5, +155.9, +216.3 ps     | +38.5, +165.9, +224.5 ps     |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| hold slack at SS, TT and FF            | +30.0, +19.8, +13.0 ps       | +25.5, +16.5, +8.6 ps        | +30.3, +20.2, +9.9 ps        | +28.4, +16.1, +9.3 ps        |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| setup slack at SS, shift               | +6,499 ps                    | +6,539 ps                    | +6,595 ps                    | +6,597 ps                    |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| clock insertion delay and skew at SS   | 268.9 ps, 25.9 ps            | 285.4 ps, 76.7 ps            | 263.9 ps, 17.5 ps            | 269.4 ps, 69.7 ps            |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| static IR drop, VDD and VSS            | 7.22, 8.43 mV                | 7.11, 8.02 mV                | 7.93, 9.27 mV                | 7.82, 8.81 mV                |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| models against flat timing, no driver, | 1.22, 0.59, 0.51 ps          | 1.14, 0.53, 0.49 ps          | 0.85, 0.56, 0.57 ps          | 0.78, 0.48, 0.50 ps          |
| SS, TT, FF                             |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| models against flat timing, BUFx4      | 5.33, 4.91, 3.46 ps          | 2.57, 1.66, 1.72 ps          | 1.95, 1.46, 1.45 ps          | 1.64, 1.22, 1.20 ps          |
| driver, SS, TT, FF                     |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| hand-off SDC of func and shift against | 0.21, 0.33, 0.13 ps          | 0.10, 0.22, 0.17 ps          | 0.25, 0.91, 0.14 ps          | 0.30, 0.06, 0.06 ps          |
| its source, SS, TT, FF                 |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| two abutted instances, setup at SS and | +283.7 ps, +125.8 ps         | +374.8 ps, +119.5 ps         | +313.8 ps, +119.4 ps         | +321.5 ps, +126.8 ps         |
| hold at FF                             |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| standard cells, with spares            | 62,291                       | 45,884                       | 61,378                       | 47,037                       |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+

14 Release 2.2 (ECO 2)
======================

Release 2.2 adds one control per frame to release 2.1 as a metal-only
change of both grades, the levels ``dowagiac_hdr_eco2`` and
``dowagiac_hdr_1100_eco2``. Every cell of release 2.1 keeps its place and
size, fill and taps included, and 22 cells of the spare clusters are taken
into use. The outline, the pins, the pin order, the LEF (byte-identical to
release 2.1's of the grade), the clock tree and the supply share stay as
they are, so a chip that carries release 2.1 reorders metal masks only.
Release 2.1's two levels stay as they were signed off.

14.1 The new field
------------------

Beat 0 of the frame header gains the field of the following table, in a bit
that release 2.1 reserves (Dowagiac-HDR Interface of the patched copy,
section 4.1).

=====  ==================  =====================================================================
Bit    Field               Meaning
=====  ==================  =====================================================================
49     ``blend_occluded``  1: the merge blends the occluded blocks of this frame by the weight
                           table like any other block. 0: the occluded blocks keep the current
                           exposure, as in release 2.1.
=====  ==================  =====================================================================

The flag belongs to its header's frame and follows it through the merge's
frame queue with up to three frames in flight, and a reset clears it. A
source that keeps bit 49 at zero sees release 2.1's output beat for beat.
Earlier releases ignore the bit, so a source that sets it also works with
them, with the occlusion fallback on. The control is meant for scenes with
noise or flicker that the consistency check reads as occlusion.

14.2 Mask list
--------------

The ECO changes only the metal and via layers of the following list, the
same at both grades (``make eco2-mask-list``, runs 051, 054, 055 and 057). Every base
layer, M1 and the layers above M7 are unchanged.

::

    Mask list: PASS, 12 layers differ: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

14.3 What the chip takes anew
-----------------------------

What the chip takes anew from release 2.2 is given in the following table.

+------------------------+--------------------------------------+--------------------------------------+
| Item                   | Release 2.2                          | Change at the chip                   |
+========================+======================================+======================================+
| GDS, routed netlist,   | build/flow/eco2/views/ and           | replace those of release 2.1         |
| SPEF                   | build/1100/eco2/views/               |                                      |
+------------------------+--------------------------------------+--------------------------------------+
| Liberty models, hand-  | views/eco2/ and views/1100_eco2/     | replace those of release 2.1         |
| off SDC of both modes  |                                      |                                      |
+------------------------+--------------------------------------+--------------------------------------+
| LEF, pin order         | byte-identical and equal to 2.1's    | none                                 |
+------------------------+--------------------------------------+--------------------------------------+
| scan chains            | four more flops, on four chains of   | scan patterns built from the ECO's   |
|                        | 780, which now hold 781              | chain record                         |
+------------------------+--------------------------------------+--------------------------------------+
| header                 | bit 49 is ``blend_occluded``         | firmware sets it per frame           |
+------------------------+--------------------------------------+--------------------------------------+

14.4 Figures
------------

The figures of both ECO levels are given in the following table beside
release 2.1's of the same grade (runs 045 and 046).

+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| Figure                                 | 2.1, 1.0 GHz (run 045)       | ECO 2, 1.0 GHz (run 054)     | 2.1, 909 ps (run 046)        | ECO 2, 909 ps (run 055)      |
+========================================+==============================+==============================+==============================+==============================+
| setup slack at SS, TT and FF, func     | +40.5, +231.3, +291.2 ps     | +40.4, +231.2, +291.2 ps     | +38.5, +165.9, +224.5 ps     | +38.6, +165.6, +224.5 ps     |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| hold slack at SS, TT and FF            | +25.5, +16.5, +8.6 ps        | +25.7, +16.5, +8.6 ps        | +28.4, +16.1, +9.3 ps        | +28.5, +16.1, +9.3 ps        |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| setup slack at SS, shift               | +6,539 ps                    | +6,540 ps                    | +6,597 ps                    | +6,597 ps                    |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| clock insertion delay and skew at SS   | 285.4 ps, 76.7 ps            | 285.2 ps, 76.2 ps            | 269.4 ps, 69.7 ps            | 269.5 ps, 69.7 ps            |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| static IR drop, VDD and VSS            | 7.11, 8.02 mV                | 7.11, 8.02 mV                | 7.82, 8.81 mV                | 7.82, 8.81 mV                |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| models against flat timing, no driver, | 1.14, 0.53, 0.49 ps          | 1.14, 0.53, 0.49 ps          | 0.78, 0.48, 0.50 ps          | 0.78, 0.48, 0.50 ps          |
| SS, TT, FF                             |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| models against flat timing, BUFx4      | 2.57, 1.66, 1.72 ps          | 2.57, 1.66, 1.72 ps          | 1.64, 1.22, 1.20 ps          | 1.65, 1.22, 1.20 ps          |
| driver, SS, TT, FF                     |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| hand-off SDC of func and shift against | 0.10, 0.22, 0.17 ps          | 0.24, 0.34, 0.36 ps          | 0.30, 0.06, 0.06 ps          | 0.13, 0.28, 0.05 ps          |
| its source, SS, TT, FF                 |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| two abutted instances, setup at SS and | +374.8 ps, +119.5 ps         | +374.8 ps, +119.5 ps         | +321.5 ps, +126.8 ps         | +321.5 ps, +126.8 ps         |
| hold at FF                             |                              |                              |                              |                              |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| power at TT, total                     | 70.979 mW                    | 70.980 mW                    | 77.733 mW                    | 77.734 mW                    |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| standard cells, with spares            | 45,884                       | 45,884 (22 spares in use)    | 47,037                       | 47,037 (22 spares in use)    |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+
| scan flops on the chains               | 12,484                       | 12,488                       | 12,484                       | 12,488                       |
+----------------------------------------+------------------------------+------------------------------+------------------------------+------------------------------+

The own-check figures of the ECO levels come from the own checks run on
the layouts of runs 054 and 055. The hold at FF stays above the 6 ps that a top must leave for
its own parasitics on the block's ports and clock pin.
