..
   =====================================================================
   021-grade-endpoints.rst  Endpoints under +101 ps, release 1.1 layout
   =====================================================================

==================================================================
Run 021: Endpoints under +101 ps at 1.0 GHz, release 1.1 layout
==================================================================

Speed grade 1100 implements the block of release 1.1 again from synthesis
for a functional period of 909 ps at SS. Every register-to-register and port
path then loses 91 ps, since the port budgets stay in ps, and repair keeps a
setup margin of 10 ps. An endpoint with less than +101 ps of setup slack at
1.0 GHz in the signed-off layout is therefore at risk in the grade. This run
lists all of them in release 1.1's routed layout and sorts them into
classes.

1. What was timed
-----------------

The layout is that of run 018, signed off at commit c24dd50
(build/eco1/final/dowagiac_hdr.def, DEF digest 5fe08693...). It was timed
by::

  make grade-endpoints

The target holds the DEF to the digest that sign-off recorded in
build/signoff/eco1/report.json, then runs scripts/reports/worst_paths.tcl in
openroad at SS only on 4 threads, as ``make worst-paths`` runs each corner.
The timer read the DEF, the SS cell libraries and SRAM views, the parasitics
that run 018 extracted from this layout
(build/signoff/eco1/parasitics/SS.spef) and
constraints/dowagiac_hdr.func.sdc (func mode, 1.0 GHz, 5% derates, port
budgets, propagated clocks). The target took 5 min 50 s. The script asks
for one path into each endpoint, with no slack limit and room for a million
paths, so it wrote the worst path into every one of the 25,809 constrained
endpoints (build/g2/paths.SS.tsv). Sign-off reports 51,618 timed endpoints,
twice this count. The rows that follow them, from the SRAMs, their read
registers and the input ports, repeat endpoints and are not read here. The
run ended with::

  Worst paths SS: setup 43.889 ps, hold 29.352 ps, 720 SRAM inputs, 123 unloaded drivers without parasitics

scripts/reports/near_endpoints.py then takes every endpoint whose worst
setup path has less than +101 ps, classes it with the rules of
scripts/reports/classify_paths.py and splits those classes further by the
register that ends the path. It writes build/g2/near_endpoints.rst, with
the worst path of each class and one line for each endpoint, and refuses a
table whose worst row differs from the timer's worst slack or from the
sign-off figure.

2. Check against sign-off
-------------------------

The worst setup slack agrees with sign-off, as the following table shows.

==============================  ==========  =====================
Figure                          Run 021     Sign-off, run 018
==============================  ==========  =====================
Setup slack, func, SS           +43.889 ps  +43.889 ps
Hold slack, func, SS            +29.352 ps  +29.352 ps
==============================  ==========  =====================

``make grade-endpoints-bad`` gives the script a copy of the rows whose worst
row has lost its points, a copy with no rows and a missing file. Each was
refused with a non-zero exit::

  Expected failure: Near endpoints: FAIL, build/g2/bad/cut.tsv:3: unparsed line
  Expected failure: Near endpoints: FAIL, build/g2/bad/empty.tsv: no setup rows
  Expected failure: Near endpoints: FAIL, cannot read build/g2/bad/missing.tsv: No such file or directory

3. Endpoints by class
---------------------

In all, 117 of the 25,809 endpoints have less than +101 ps. At 909 ps, 116
of them would fail and the last would keep +9.1 ps, under the margin of
repair. Every endpoint fell in one of the twelve classes of the following
table, which gives the worst path of each class with its slack at 1.0 GHz
and after the loss of 91 ps. Names are given without the cell suffix of
synthesis.

===================  =========  ========  =========  ===============================================  ===============================================  ==========================================================
Class                Endpoints  Worst ps  At 909 ps  Worst path start                                 Worst path end                                   Lever
===================  =========  ========  =========  ===============================================  ===============================================  ==========================================================
merge blend sum      3          +43.9     -47.1      u_merge.blend_high_4[4]                          u_merge.sum_high_5[31]                           adder architecture from synthesis at 909 ps
SAD penalty product  2          +51.1     -39.9      u_search.gen_engine[1].u_engine.s1_length[1]     u_search.gen_engine[1].u_engine.s2_penalty[11]   multiplier architecture from synthesis, LVT swap
SAD row sum          33         +54.2     -36.8      u_search.gen_engine[1].u_engine.difference[449]  u_search.gen_engine[1].u_engine.row_sum[86]      RVT to LVT swap and sizing
window SRAM address  14         +54.6     -36.4      u_search.header_read[0]                          u_search.u_luma_prev_bank0.address_q[7]          sizing and placement of the address logic
merge complement     4          +56.0     -35.0      u_merge.queue_head[1]                            u_merge.complement_1[7]                          subtractor architecture from synthesis at 909 ps
window broadcast     23         +63.2     -27.8      u_search.gen_engine[1].present_buffer            u_search.gen_engine[1].u_engine.difference[295]  buffering of the select, threshold swap
merge scaling        4          +68.1     -22.9      u_merge.scaled_high_2[0]                         u_merge.scaled_3[23]                             multiplier and adder architecture from synthesis
merge first stage    12         +70.0     -21.0      u_merge.queue_head[1]                            u_merge.short_1[0]                               subtractor architecture from synthesis, swap of the select
demux header read    7          +76.9     -14.1      u_search.header_read[0]                          u_demux.head_data[109]                           stronger first driver
SAD cost sum         6          +77.9     -13.1      u_search.gen_engine[1].u_engine.s2_penalty[3]    u_search.gen_engine[1].u_engine.s3_cost[12]      adder architecture from synthesis, LVT swap
merge blend product  8          +79.6     -11.4      u_merge.complement_3[4]                          u_merge.blend_high_4[26]                         multiplier architecture from synthesis at 909 ps
port m_axis_tready   1          +100.1    +9.1       m_axis_tready                                    u_merge.m_axis_tdata[47]                         split or stronger buffer of the ready net
===================  =========  ========  =========  ===============================================  ===============================================  ==========================================================

The five merge classes and the penalty product and cost sum of the engines
are arithmetic that synthesis built for 1.0 GHz. Synthesis builds each sum
or product as one tree with a carry network that follows the timing, so a
run at 909 ps is expected to pick faster architectures. A swap cannot
recover the blend sum, whose worst path is 28 cells deep and already all
SLVT.

4. Notes on the classes
-----------------------

Run 013 listed the engines' paths as one class (``other: SAD engine``).
They are split here into the row sums of eight differences, the lambda and
length product and the cost sum, since the levers differ. The worst engine
path at +51.1 ps is the product, 11 of its 19 cells RVT. The row sums hold
33 endpoints at +54.2 ps or more, ten of the 14 cells of their worst path
RVT, and are the clearest case for a threshold swap.

The merge blend product (``complement_3`` into ``blend_high_4`` and
``blend_low_4``, 8 endpoints) has no place in the earlier class lists. Its
worst path is 27 cells deep, 23 of them SLVT, so it also waits for
synthesis at 909 ps.

Every endpoint of the window SRAM address and demux header read classes
starts at ``u_search.header_read[0]``, 21 endpoints in all. The demux
endpoints are ``u_demux.head_data`` and the ``s_axis_tready`` register. That register (SDFHx2)
drives 7 loads in 80.5 ps, and an SLVT INVx1 then drives 14 loads in
40.9 ps. A stronger or duplicated first driver helps both classes. The
address path is already 16 SLVT, 8 LVT and 2 RVT cells, so a swap leaves
little. The worst header path also carries a hold buffer (``hold12079``,
BUFx2 RVT, 28.8 ps) just ahead of ``u_demux.head_data[109]``.

The merge first stage is the subtraction of ECO 1 and the level select
into ``short_1`` and ``long_1``. Its worst path is a ripple of ten SLVT full
adders followed by two RVT AO33x2 of 76.1 and 67.1 ps, which a swap would
shorten.

The window broadcast path runs through four buffer and inverter stages of
the select (a BUFx3 drives 22 loads) and a ripple of seven RVT full adders of 39 to 55 ps each.
One of its 23 endpoints starts at ``u_search.gen_engine[0].u_engine.strip[248]``
rather than at the select.

The port class is one endpoint. From ``m_axis_tready``, an LVT BUFx3 drives
35 loads in 70.7 ps and an RVT AO32x1 behind it takes 85.2 ps.

Only the worst path into each endpoint was classed. A second path into the
same endpoint from another start point can be just as close and is not
listed. Setup alone was read, at SS alone, and hold was not judged for the
grade. The SRAM views are typical only, so paths from and to the SRAMs are
estimates.
