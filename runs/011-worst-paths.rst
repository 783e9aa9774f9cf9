..
   =====================================================================
   011-worst-paths.rst  Worst setup and hold paths by class
   =====================================================================

====================================
Run 011: Worst paths by class
====================================

This run lists the worst setup paths at SS and the worst hold paths at FF of
the layout of run 011 in the func mode, and sorts them into the timing risks
of the block. The layout was built at commit 856e9b5, which places every
input and output port buffer beside its pin after global placement
(flow/port_place.tcl) and stitches the scan chains after that move. Run 010
(commit 47e8898) had left these buffers near their loads. The tables were
made by::

  make worst-paths

The target times the final DEF in openroad once for each of SS, TT and FF.
Each timer run reads that corner's cell libraries and SRAM views (the
``summary_libs`` list of the Makefile), the parasitics that sign-off extracted
from this layout (build/signoff/full/parasitics/SS.spef and so on),
constraints/dowagiac_hdr.func.sdc with its 5% derates and port budgets, and
propagated clocks. The parasitics of run 011 come from a sign-off run limited
to its slack, electrical, clock and parasitics checks (``--only
slack,electrical,clocks,parasitics``). The SPEF is read before the constraints
and again after them, as sign-off does, because the port budgets ask for clock
arrivals while the SDC is read. The target first checks that sign-off recorded
the digest of this DEF and that the flow's database was written beside the
same DEF. Each run writes the worst path into every one of the 25,613
endpoints, and then the paths from each SRAM, from each register that takes
SRAM read data and from each input port, which another startpoint can hide at
the same endpoint. The three runs took 13 min 56 s on 4 threads.

The worst slacks agree with sign-off, as the following table shows.

==============================  =====================  =====================
Figure                          Run 011                Sign-off, run 011
==============================  =====================  =====================
Setup slack, func, SS           +36.231 ps             +36.231 ps
Hold slack, func, FF            +8.201 ps              +8.201 ps
Setup and hold slack, func, TT  +191.586, +12.787 ps   +191.586, +12.787 ps
==============================  =====================  =====================

The layout tool's own timer was compared with openroad on the layout of run
010, and the comparison was not repeated for run 011. On that layout, ``make
worst-paths-db`` ran the same script in the layout tool on 6_final.odb, the
way ``make timing`` reads the layout, in 36 seconds. With the same libraries,
parasitics and constraints it gave +44.036 ps and +11.925 ps against
openroad's +44.048 ps and +11.934 ps, so the gap of 0.012 and 0.009 ps lies in
the tool's own timer. The path rows of the two targets showed that this timer
also reads up to 11.2 ps less setup slack on single paths among the 200 worst
endpoints at SS, and up to 33.4 ps less at output ports, while its hold slacks
at FF agreed within 0.07 ps over the 200 worst endpoints. The tables therefore
come from openroad. The script stops on a loaded driver that the SPEF leaves
without parasitics, and the 124 such drivers that it finds in run 011 drive no
load.

Paths are sorted into classes by the following rules, and the first that
matches wins:

* port: from an input port or to an output port.
* scan input: into the SI pin of a scan flop. Shift is timed in its own
  mode, but the SI hold checks stand in the func mode too.
* window read: from a window SRAM, its read register or the read tags
  (``u_search.tag_arrival``) into the read register or the strip, staging
  column or current block of an engine.
* raw read: from a raw SRAM or its read register into the interpolator.
* window broadcast: into the difference registers of the 128
  absolute-difference units, and from the candidate control of an engine
  slot (``present_*``) into its strip, staging column or current block.
* best update: into the running best and result registers of an engine, and
  into the result merge across both engines (``u_search.merge_*``).
* other: named by the unit of the endpoint.

A row of the first two tables is the worst path of one start and end group.
A group is a register or port name without its bit indices, so the bits of
one bus take one row and the two engines stay apart. Depth counts the cells
on the data path after the launch register or SRAM, buffers included. The
data path runs from the launch clock pin to the endpoint, and wire is the sum
of its net delays over its length. A path from an input port is measured
from its first cell, because the two timers place the delay of the modelled
port driver differently. Note that a net's capacitance shows in the delay of
its driver, so wire counts only the RC delay along the nets. Names are given
without the cell suffix that synthesis appends (``$_DFF_P_`` and the like).

The following tables are generated by scripts/reports/ (``make worst-paths``,
build/paths/worst_paths.rst) and copied unchanged. The ten worst setup paths
at SS of run 011 are given in the following table.

==  ==================================================  =============================================  ====================  ========  =====  ====  =======
#   Startpoint                                          Endpoint                                       Class                 Slack ps  Depth  Wire  Path ps
==  ==================================================  =============================================  ====================  ========  =====  ====  =======
1   m_axis_tready                                       u_merge.beat_count[4]/D                        port                  36.2      11     1%    421.4
2   u_merge.blend_high_4[4]/QN                          u_merge.sum_high_5[31]/D                       other: merge          37.4      28     0%    898.2
3   u_merge.complement_3[4]/QN                          u_merge.blend_high_4[27]/D                     other: merge          37.7      28     0%    895.2
4   u_merge.complement_3[2]/QN                          u_merge.blend_low_4[27]/D                      other: merge          38.5      25     0%    896.8
5   u_merge.ratio_1[1]/QN                               u_merge.scaled_low_2[16]/D                     other: merge          46.4      23     0%    896.0
6   u_filter.read_entry[1]/QN                           u_filter.read_word[6]/D                        other: vector filter  47.8      18     0%    892.4
7   u_merge.short_1[1]/QN                               u_merge.scaled_high_2[16]/D                    other: merge          49.9      21     0%    885.4
8   u_merge.long_1[2]/QN                                u_merge.weighted_low_2[14]/D                   other: merge          50.3      18     0%    884.6
9   u_search.gen_engine[0].u_engine.difference[257]/QN  u_search.gen_engine[0].u_engine.row_sum[53]/D  other: SAD engine     50.5      14     0%    875.5
10  u_search.gen_engine[1].u_engine.difference[18]/QN   u_search.gen_engine[1].u_engine.row_sum[9]/D   other: SAD engine     53.6      13     0%    876.2
==  ==================================================  =============================================  ====================  ========  =====  ====  =======

The ten worst hold paths at FF of run 011 are given in the following table.

==  ==================================================  ==================================================  ==========================  ========  =====  ====  =======
#   Startpoint                                          Endpoint                                            Class                       Slack ps  Depth  Wire  Path ps
==  ==================================================  ==================================================  ==========================  ========  =====  ====  =======
1   u_search.u_luma_prev_bank0.address_q[6]/QN          u_search.u_luma_prev_bank0.u_macro/addr_in[6]       other: window SRAM wrapper  8.2       1      13%   78.3
2   u_demux.header_ratio[10]/QN                         u_merge.queue_table[0][35]/SI                       other: scan input           9.3       0      0%    30.4
3   u_demux.header_table[20]/QN                         u_demux.header_table[2]/SI                          other: scan input           10.4      0      0%    30.2
4   u_search.u_luma_next_bank0.write_data_q[58]/QN      u_search.u_luma_next_bank0.u_macro/wd_in[58]        other: window SRAM wrapper  11.6      2      6%    78.6
5   u_merge.queue_beat[6][15]/QN                        u_merge.queue_beat[15][26]/SI                       other: scan input           11.9      0      1%    36.0
6   u_demux.head_data[22]/QN                            u_demux.head_data[16]/SI                            other: scan input           12.4      0      0%    30.0
7   u_search.gen_engine[1].read_sweep[1]/QN             u_search.gen_engine[1].read_sweep[4]/SI             other: scan input           12.8      0      0%    33.5
8   u_search.gen_engine[1].u_engine.best_cost[7]/QN     u_search.gen_engine[1].u_engine.best_cost[9]/SI     other: scan input           13.2      0      0%    34.1
9   u_search.gen_engine[1].u_engine.stage[16]/QN        u_search.gen_engine[1].u_engine.stage[87]/SI        other: scan input           13.4      0      0%    30.7
10  u_search.gen_engine[0].u_engine.difference[299]/QN  u_search.gen_engine[0].u_engine.difference[291]/SI  other: scan input           13.5      0      1%    35.4
==  ==================================================  ==================================================  ==========================  ========  =====  ====  =======

The worst setup path at SS and the worst hold path at FF of each class in run
011 are given in the following table, with the largest fanout on each path.
The paths of every row are listed in build/paths/worst_paths.rst.

==========================  ========  =====  ====  ======  =======  =====  ====  ======
Class                       Setup ps  Depth  Wire  Fanout  Hold ps  Depth  Wire  Fanout
==========================  ========  =====  ====  ======  =======  =====  ====  ======
window read                 118.2     11     4%    43      38.4     3      1%    5
window broadcast            69.7      21     1%    18      29.0     1      2%    4
best update                 77.9      21     1%    32      19.8     1      1%    2
raw read                    596.5     5      1%    5       25.8     2      1%    3
port                        36.2      11     1%    3       14.0     2      3%    3
other: SAD engine           50.5      14     0%    2       17.0     1      1%    2
other: clock gate           243.3     5      5%    27      123.3    2      2%    6
other: interpolator         124.3     15     2%    16      21.2     1      1%    3
other: merge                37.4      28     0%    4       18.8     1      1%    4
other: motion search        98.8      21     1%    13      19.3     1      0%    2
other: raw SRAM wrapper     173.6     13     1%    5       15.4     3      2%    2
other: scan input           666.8     5      4%    18      9.3      0      0%    2
other: stream demux         148.7     22     3%    50      29.9     1      1%    4
other: vector SRAM wrapper  264.6     8      4%    11      16.3     3      1%    2
other: vector filter        47.8      18     0%    6       17.6     1      1%    2
other: window SRAM wrapper  59.8      25     1%    13      8.2      1      13%   2
==========================  ========  =====  ====  ======  =======  =====  ====  ======

The worst slacks of run 010 and run 011 are compared in the following table,
for the whole block and for each class.

==========================  =================  =================  ================  ================
Class                       Setup ps, run 010  Setup ps, run 011  Hold ps, run 010  Hold ps, run 011
==========================  =================  =================  ================  ================
Whole block                 44.0               36.2               11.9              8.2
window read                 122.3              118.2              38.4              38.4
window broadcast            59.3               69.7               28.1              29.0
best update                 108.2              77.9               22.5              19.8
raw read                    577.7              596.5              23.2              25.8
port                        106.0              36.2               12.1              14.0
other: SAD engine           50.9               50.5               16.1              17.0
other: clock gate           294.5              243.3              127.3             123.3
other: interpolator         146.8              124.3              26.1              21.2
other: merge                44.0               37.4               19.9              18.8
other: motion search        130.4              98.8               16.0              19.3
other: raw SRAM wrapper     160.4              173.6              14.2              15.4
other: scan input           699.5              666.8              11.9              9.3
other: stream demux         92.7               148.7              28.0              29.9
other: vector SRAM wrapper  274.5              264.6              14.7              16.3
other: vector filter        99.8               47.8               22.4              17.6
other: window SRAM wrapper  79.0               59.8               14.5              8.2
==========================  =================  =================  ================  ================

Moving the port buffers changed more than the port paths. The scan chains were
stitched again after the move, and the setup repair after the clock tree took
a different course. It resized 7 cells in run 011, against 5,926 in run 010
(3,506 of them to another threshold voltage), so the layout holds fewer fast
cells (SLVT 1.7% of the standard cells, against 2.9% in run 010). Several
adder chains that were LVT or SLVT in run 010 are RVT now, and these account
for the two largest setup losses below. Hold buffers number 6,138 (6,151 in
run 010).

Window read. The window SRAMs do not limit this class. Their read of 218 ps,
239.8 ps with the 10% derate, ends at the wrapper's read register with at
least 599.6 ps to spare (u_luma_next_bank0), and the read registers reach the
strip registers with 227.3 ps. The class is set by the steering of the read
data, from the read tag ``u_search.tag_arrival[0]`` into
``u_search.gen_engine[0].u_engine.strip[157]`` at +118.2 ps (+122.3 ps from
``tag_arrival[29]`` in run 010). The tag now fans out through a BUFx3 and an
INVx4 that each drive 43 loads, and then through AO32x1, OAI22x1, INVx1 and
INVx2 cells of the RVT library, and reaches the first refill mux 540 ps after
the tag register's output. Resizing that chain to stronger LVT cells would be
tried first, as the class keeps 38.4 ps of hold slack at FF. Decoding the tag
into per-engine selects a cycle earlier would remove the chain, but it is an
RTL change.

Window broadcast. The class gained 10.4 ps and has +69.7 ps, from
``u_search.gen_engine[0].present_buffer`` into
``u_search.gen_engine[0].u_engine.difference[255]``. The register selects one
of the two current blocks for all 64 units of its engine. Its buffer tree now
takes six stages and about 191 ps to reach the unit (five stages and about 135
ps in run 010), but the unit's ripple of seven full adders is mostly LVT now
and compares and subtracts in about 316 ps instead of 365 ps. Wire is 1% of
the path, so placement has little to give. A timing ECO on the select tree
would be tried first, and a register for each row of units would need an RTL
change. The worst path into every difference register now starts at
``present_buffer``, and the strip shift controls keep +160.3 ps.

Best update. The merge across both engines now sets the class, from
``u_search.gen_engine[0].u_engine.result_length[1]`` into
``u_search.merge_vector[8]`` at +77.9 ps (+113.7 ps into ``merge_vector[1]``
in run 010). The take select of its first compare drives 21 loads and then
reaches 32 and 9 more through two inverters, 131 ps from the select's input.
Run 010 reached 30 loads through one inverter, 53 ps from the same point. The
compare of the 29-bit key inside an engine keeps +169.7 ps, from
``u_search.gen_engine[1].u_engine.best_index[0]`` into ``result_index[2]``
(+108.2 ps in run 010). Logic depth and the select's fanout limit the class,
and wire is 1%. Nothing is needed at 1.0 GHz. Note that three engines
(``SAD_ENGINES`` = 3) would put a third compare in series in the merge.

Raw read. The raw read data reaches the interpolator's window registers with
+596.5 ps through an inverter and four cells of shift muxes, and the raw SRAMs
reach their read registers with 640.4 ps. The class needs no work.

Port. The worst setup path of the block is now a port path. ``m_axis_tready``
arrives 450 ps after the mean clock and reaches ``u_merge.beat_count[4]`` with
+36.2 ps, against +106.0 ps in run 010. Its input buffer ``input213`` is now
placed beside its pin on the south edge, about 23 um from the merge's ready
logic, where run 010 had placed it beside that logic. The path of run 011
holds the input buffer, a hold buffer and nine cells of the ready logic and
the beat counter. Its delays at SS, in ps, are compared with those of run 010
in the following table.

=========================================  =======  =======
Segment                                    Run 010  Run 011
=========================================  =======  =======
Pin to the input buffer (not in the path)  14.3     8.6
Input buffer ``input213``, BUFx3 SLVT      21.1     23.2
Hold buffer ``hold8103``, BUFx2 RVT        none     31.3
Ready gates, NOR2x1 and OR2x2              38.3     36.3
Buffers to the counter                     121.4    16.6
Full adders of the counter                 135.5    271.9
AND2x2 into the register                   32.9     42.3
Path                                       349.3    421.4
Slack                                      +106.0   +36.2
=========================================  =======  =======

The move itself shortened the pin's wire, but two changes behind the buffer
cost 72 ps. The hold buffer lies ahead of the branch to
``u_merge.m_axis_tvalid``, whose hold at FF is +27.9 ps with it. The ready
signal now enters the counter's carry chain two stages earlier, through an
INVx2 that drives 3 loads instead of a BUFx3 that drove 19, and passes five
RVT full adders where run 010 passed three LVT ones. The three adders that
both runs share take 10 to 18 ps more each in RVT. A timing ECO that returns
the adders of this counter to LVT would be tried first, and moving the hold
delay onto the ``m_axis_tvalid`` branch alone would give back about 30 ps
more. The outputs keep +187.6 ps (``sync_out[34]``, +283.1 ps at
``sync_out[37]`` in run 010), because the wire across the block now lies ahead
of the output buffer at the east edge. Port hold is +14.0 ps from
``s_axis_tdata[105]`` into ``u_demux.skid_data[105]``, against +12.1 ps at bit
81 in run 010. The input delay is 0 against the mean clock arrival, the path
holds only the input buffer and one gate, and run 010 had a hold buffer on
this bit. A hold buffer on the north-edge inputs would be the next step if the
chip's input timing needs more than the budget.

Other. The merge's carry ripple of 21 full adders, all but one of the SLVT
library, follows the port at +37.4 ps, from ``u_merge.blend_high_4[4]`` into
``u_merge.sum_high_5[31]`` (+44.0 ps in run 010), with no wire to speak of.
The vector filter now has +47.8 ps (+99.8 ps in run 010), from
``u_filter.read_entry[1]`` into ``u_filter.read_word[6]``. This path had
+179.6 ps in run 010, and its eleven full adders were SLVT and LVT then and
are LVT and RVT now. The engines' row sums follow at +50.5 ps, and their
lambda and length product keeps +77.5 ps. Logic depth limits all of these. A
carry-lookahead mapping of the adders in synthesis would be tried next, and a
threshold ECO on the vector filter's adders would be the quicker fix.

The worst hold path of the block is now into an SRAM input, +8.2 ps from
``u_search.u_luma_prev_bank0.address_q[6]`` into ``addr_in[6]`` of the luma
window SRAM ``u_search.u_luma_prev_bank0.u_macro``. The macros ask for 50 ps
of hold at every corner, and this pin is the worst SRAM input at each of
them, as the following lines of build/paths/sram_hold.txt show::

  Corner    SRAM inputs   Hold check ps   Worst hold ps  Pin
  SS                720          50.000          74.875  u_search.u_luma_prev_bank0.u_macro/addr_in[6]
  TT                720          50.000          32.883  u_search.u_luma_prev_bank0.u_macro/addr_in[6]
  FF                720          50.000           8.201  u_search.u_luma_prev_bank0.u_macro/addr_in[6]

The path is the register, one INVx2 and 10.1 ps of wire, 78.3 ps in all. The
register stands within 0.2 um of its place in run 010, but that layout had two
hold buffers on this bit and gave +27.7 ps. The clock skew from the address
and data registers into this macro fell by about 16 ps (median of its 74
inputs, from the path rows), and the median path into it shortened from 102.1
to 86.7 ps. Repair, which keeps a 15 ps hold margin on its own estimated
parasitics, left bit 6 without a hold buffer. Eight SRAM inputs are under 15
ps at FF, all on ``u_luma_prev_bank0`` and ``u_luma_next_bank0``, against
three in run 010 with the worst at +14.2 ps
(``u_interpolator.u_raw_next.u_macro/wd_in[5]``). Hold buffers on these eight
inputs, sized with the routed parasitics, would be tried first, and a larger
hold margin at the SRAM pins in repair next.

Scan connections follow at +9.3 ps, from ``u_demux.header_ratio[10]`` to the
SI pin of ``u_merge.queue_table[0][35]`` with no cell between them (+11.9 ps
at ``u_search.u_luma_next_bank1.address_q[3]`` in run 010). Of the 5,425 hold
endpoints under 20 ps at FF, 5,190 are SI pins (5,353 and 5,029 in run 010). A
hold margin for SI pins in repair, or chains ordered by clock leaf, would be
tried next.

The shift mode was not classified, nor setup at TT and FF or hold at SS and
TT, although the path rows of every corner are written. The SRAM views are
typical only, so every path that starts or ends at an SRAM is an estimate.
The timing is graph-based with coupling capacitance taken to ground, and
crosstalk was not analysed. Recovery, removal and gated-clock checks, which
sign-off also enables, were not enabled here, and sign-off's mend of the
clock gate cell's Liberty was not applied. The worst slacks match sign-off
without them. The layout tool's timer was not compared again on run 011.
Sign-off ran only its slack, electrical, clock and parasitics checks on this
layout, so its verdict is partial, and its routing, DRC, LVS, power and other
checks are still to be run.
