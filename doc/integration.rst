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
ground and one supply net on M9. Signals use M1 to M7. The block needs no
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
clock gate and SRAM clock pin. The top must balance its own registers on port
paths against the macro's insertion delay, which is given in the Liberty
models of the macro.

4 Reset
=======

``rst_n`` is synchronous and registered at its pin. It must be held low for at
least four cycles. The stream source may keep sending through a reset, since
the block drops data until the next frame header (Dowagiac-HDR Interface,
section 7).

5 Test
======

``scan_en`` selects scan shift at 100 MHz. The sixteen chains run from
``scan_in[i]`` to ``scan_out[i]``. In functional mode ``scan_en`` must be held
low.

6 Views
=======

The hand-off views are built by ``make views`` into build/views: the GDS, the
LEF abstract, Liberty models at SS, TT and FF, the routed netlist, SPEF for
each corner, the SDC of each mode and the pin-order file.
