..
   =====================================================================
   integration.rst  Dowagiac-HDR integration notes
   =====================================================================

========================================
Dowagiac-HDR Integration Notes
========================================

1 Macro
=======

Dowagiac-HDR is delivered as a hard macro for a row of four abutted
instances, one per sensor. The instance has one clock pin (``clk``) and one
ground and one supply net on M9. The die is 197.64 x 148.23 um. Signals use M1 to M7. The block needs no
configuration other than the in-band frame header (Dowagiac-HDR Interface,
section 4.1).

2 Abutment
==========

``sync_out`` of one instance drives ``sync_in`` of its east neighbour. The
pins of both buses sit at the same offsets from the bottom edge and in the same
bit order, so abutted instances join them without routing. Each instance
registers the bus once, so the chain has a latency of one cycle per instance.
The west and east budgets are 350 ps each way, which leaves 300 ps of the
period for the abutment wiring and the neighbours' clock skew.

3 Clock
=======

``clk`` is the only clock. The macro's clock tree reaches every register,
clock gate and SRAM clock pin. The insertion delay at SS is 244 ps at most,
with 24 ps of skew over the registers and SRAM clock pins (runs/, run 010,
own clock check). The top must balance its own registers on port paths
against this insertion delay.

4 Reset
=======

``rst_n`` is synchronous and registered at its pin. It must be held low for at
least four cycles. The stream source may keep sending through a reset, since
the block drops data until the next frame header (Dowagiac-HDR Interface,
section 7).

5 Test
======

``scan_en`` selects scan shift at 100 MHz. The sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``, each of 774 or 775 scan flops, and every
stage inverts (the scan flop drives its inverted output into the next stage).
In functional mode ``scan_en`` must be held low. It must change at least 10 ns
before the next rising edge of ``clk``, because neither timing mode times its
change.

6 Power
=======

The supply pins are the M9 straps, every 21.6 um. The block's IR drop of
1.34% was judged with bumps in four rows over the straps, each rail fed every
43.2 um (Dowagiac-HDR Specification, section 9). The chip must feed the
straps at least as densely, and the chip's own drop adds to the block's. The
block draws 78.6 mW at TT in the workload run, 50.7 mW of it in the SRAMs.

7 Views
========

``make views`` writes the hand-off views into build/views: the GDS, the LEF
abstract, Liberty models at SS, TT and FF, the routed netlist, the SDC of each
mode and the pin-order file. The SPEF of each corner is written by the
sign-off run into build/signoff/full/parasitics. The models are written
without a driving cell, so the top applies its own drivers and keeps its
normal cell derate on the block. They match the flat extracted port timing
within 0.51 ps, and within 8.30 ps at SS with a BUFx4 driver on every input
(runs/, run 010).
