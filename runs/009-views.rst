..
   =====================================================================
   009-views.rst  Hand-off views and their port timing check
   =====================================================================

====================================
Run 009: Hand-off views
====================================

The views of the signed-off block were built by ``make views`` into
build/views from the final database (6_final.odb), the routed DEF, netlist
and GDS, and the extracted parasitics of the sign-off run. The DEF has the
digest that the sign-off report recorded, so the parasitics belong to it.
The views are given in the following table.

==============================  ==============================================
File                            Contents
==============================  ==============================================
dowagiac_hdr.lef                abstract, pins on M4 and M5, supply on M9,
                                every layer in use blocked over the die
dowagiac_hdr_SS.lib             Liberty model at SS (library dowagiac_hdr_SS)
dowagiac_hdr_TT.lib             Liberty model at TT
dowagiac_hdr_FF.lib             Liberty model at FF
dowagiac_hdr.v                  routed netlist
dowagiac_hdr.gds                GDS
dowagiac_hdr.func.sdc           functional mode constraints
dowagiac_hdr.shift.sdc          scan shift constraints
dowagiac_hdr.pin_order.txt      signal pins by edge, in order, with offsets
==============================  ==============================================

Each model was written in a session of its own, with that corner's
libraries and SPEF, propagated clocks and the functional SDC without its
``set_driving_cell`` lines. Note that SS.spef, TT.spef and FF.spef of the
sign-off run are the same file, because the platform has one set of
extraction rules, so the corners differ in their libraries alone. The pin
order file lists 153 pins on the north edge, 84 on the south edge and 40 on
each of the west and east edges, and its script stops if a ``sync_in`` bit
and its ``sync_out`` bit are not at the same height.

The check (``make views-check``) times every port twice under the model SDC:
the flat block with its SPEF, and a wrapper around the model. Both sides get
port delays of zero against the edge at ``clk`` and no clock uncertainty, so
that the slack of a port reads as its setup or hold constraint, or as its
late or early clock-to-output delay. The derates of the SDC stay on, because
the model's checks already hold the block's derates while its output arcs
take the cell derate at the top, as in the wrapper. The differences are
given in the following table, against a limit of 10 ps.

======  ================  ========================================
Corner  Worst difference  Port and value
======  ================  ========================================
SS      0.51 ps           m_axis_tdata[27], early clock-to-output
TT      0.36 ps           m_axis_tdata[27], early clock-to-output
FF      0.36 ps           m_axis_tdata[54], late clock-to-output
======  ================  ========================================

Of the 316 ports, 630 values were compared at each corner. ``scan_en`` is
held by case analysis in functional mode and is untimed on both sides. The
check ended with::

  Model SS: PASS, worst difference 0.51 ps within 10 ps
  Model TT: PASS, worst difference 0.36 ps within 10 ps
  Model FF: PASS, worst difference 0.36 ps within 10 ps

``make views-check-bad`` adds 20 ps to every delay table of a copy of the
SS model. The check rejected it at 21.49 ps (20 ps under the late derate of
1.05)::

  Worst difference at SS: 21.49 ps (sync_out[1] clock-to-output, late, flat 360.95 ps, model 382.44 ps)
  Expected failure: Model SS: FAIL, worst difference 21.49 ps over 10 ps

The port timing of the models in the wrapper is given in the following
table (input slew 0, 4 fF of load, derates on).

======  ================  ===============  ===================  ==============
Corner  Setup, largest    Hold, largest    Clock-to-output      Minimum period
======  ================  ===============  ===================  ==============
SS      224.9 ps          174.0 ps         278.8 to 529.4 ps    964.0 ps
TT      140.3 ps          129.5 ps         204.6 to 369.4 ps    708.7 ps
FF      108.1 ps          104.2 ps         161.8 to 278.1 ps    572.4 ps
======  ================  ===============  ===================  ==============

From the same tables, two abutted instances leave 71.0 ps of hold margin on
the sync chain at FF (bit 7) and 502.4 ps of setup margin at SS, before the
top's skew between the instances.

``make views`` took 52 s from an empty folder on 4 threads, of which each
model took 12 to 15 s, ``make views-check`` 24 s and ``make views-check-bad``
6 s. A second ``make views`` takes 4 s, which is the content stamp of the
layout files.

Notes
=====

Without the driving cell, the functional SDC has a hold slack of -3.4 ps at
FF from ``sync_in[12]`` to ``sync_q[12]``, against +9.8 ps with the BUFx4
driver that sign-off uses. The model carries this as the hold constraint of
``sync_in``, so a top that drives these pins without delay will show it.

With the BUFx4 driver in both sides of the check, the worst difference at SS
is 10.57 ps of setup and 8.32 ps of hold on ``sync_in[5]``, where the model
is optimistic for hold. The driver sees the model's pin capacitance as a
lump, whereas the flat block has the RC wire to the input buffer. Only SS
was checked this way, by ``make views-check-driven``, which fails on it. Of the 191 inputs, 14 differ by more than 5 ps in
setup and 8 in hold.

The final stage of the flow ran again while ``make views`` was first
written, because the placement database was newer than the clock tree's.
The rebuilt DEF has the digest of the signed-off DEF. The GDS was streamed
again from it and does not have the digest that sign-off recorded, and it
was not compared shape by shape.
