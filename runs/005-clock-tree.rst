..
   =====================================================================
   005-clock-tree.rst  Clock tree, scan enable and hold repair
   =====================================================================

====================================
Run 005: Clock tree and repair
====================================

The clock tree stage was added on the placement of run 003's netlist. One
tree of BUFx12 cells runs from ``clk`` to every flop, to the three clock
gates and to the eight SRAM clock pins. The tree builder is bounded to
40 ps of skew, and clock wires are estimated with M5's resistance. The SRAM
clock pins are taken off the net before the tree is built and are joined to
the register tree after it, so that the macros get no tree of their own.

The layout constraints (``constraints/dowagiac_hdr.layout.sdc``) read the
functional constraints and then release ``scan_en``, so that hold repair
also sees the shift paths into SI. In the first run of this stage the
released enable was timed at the functional period. Its paths to 12,389 SE
pins and the three clock gates failed by up to 631 ps (500 ps input delay
and the 742-cell enable tree), and setup repair resized 10,744 cells, 6,894
of them to another threshold voltage. The enable only switches in scan
shift, whose clock is ten times slower, so the layout constraints give its
paths a multicycle of 10 for setup and 9 for hold. Sign-off still times each
mode with its own constraints, where the enable is held.

The results are given in the following table (flow estimates after the
stage, SS for setup, SS and FF for hold).

==========================================  =================  =================
Figure                                      scan_en at 1 ns    multicycle of 10
==========================================  =================  =================
Failing setup endpoints before repair       10,759             2
Worst setup slack before repair             -631.2 ps          -0.5 ps
Cells resized by setup repair               10,744             5,977
of which to another threshold voltage       6,894              3,625
Hold buffers                                5,778              5,738
Worst setup and hold slack after repair     +30.3, +14.9 ps    +29.9, +14.8 ps
==========================================  =================  =================

The tree itself did not change between the two runs::

  [INFO CTS-0901]  Latency 245.4 - 255.4 ps, skew 10.0 ps, largest slew at a register 37.7 ps
  [WARNING CTS-0927] clk reaches a clock gate or divider 168.7 ps before its last register.

The clock gates are clocked early by design, since each drives a subtree of
its own, so the skew that the timer reports between a gate and the
registers (202 ps) is not a skew of the tree. Hold repair at the fast corner
found 3,862 endpoints, most of them shift paths into SI and the SRAM inputs
with their 50 ps hold time.
