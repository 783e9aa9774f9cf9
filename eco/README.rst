..
   =====================================================================
   README.rst  Functional ECOs on a routed database
   =====================================================================

===============
Functional ECOs
===============

A functional ECO changes the RTL of a signed-off release and makes the same
change on that release's routed database, so that every cell of the
release keeps its place and size. The changed RTL is synthesized, the
fan-in cones of the added and changed registers are copied from the new
netlist into the database, the new cells are placed around their logic
with the start cells locked, and only the change is repaired and routed
again. Release 1.1 (ECO 1, black level) was made in this way on release
1.0. Release 2.2 (ECO 2) is metal-only and is described in section 4.

1 Running an ECO
================

The ECO is named by ``ECO_NAME``, which is also the prefix of every copied
gate and new net and the flow variant of its layout. With the changed RTL in rtl/,
or listed in ``ECO_RTL``, one command runs the whole ECO::

   make eco ECO_NAME=eco3

The targets run in the order of the following table, and each one makes
those above it.

=================  ==========================================================
Target             Result
=================  ==========================================================
``eco-synth``      netlist of the changed RTL in build/eco/NAME/synth
``eco-edits``      edit list build/eco/NAME/edits.txt (``cone_edits.py``)
``eco-stage``      ``6_1_fill.odb`` of flow variant NAME (``eco.tcl``)
``eco``            final report, GDS, DEF and netlist in build/eco/NAME/final
=================  ==========================================================

The inputs are taken from the following variables, whose defaults are the
main build of the 1.0 GHz level.

====================  =========================================  ==========================================
Variable              Default                                    Meaning
====================  =========================================  ==========================================
``ECO_NAME``          ``eco3``                                   ECO name and prefix of new names
``ECO_RTL``           the files of design.json                   changed RTL
``ECO_BASE_RESULTS``  results of the main build                  folder of the start database
``ECO_START_DB``      ``6_final.odb`` of that folder             routed start database
``ECO_SCAN_RECORD``   ``scan_chains.txt`` of that folder         chain record of the start database
``ECO_OLD_NETLIST``   build/flow/synth/dowagiac_hdr.synth.v      synthesized netlist of the start database
``ECO_NEW_NETLIST``   build/eco/NAME/synth/dowagiac_hdr.synth.v  synthesized netlist of the changed RTL
``ECO_EDITS``         build/eco/NAME/edits.txt                   edit list
``ECO_REPORTS``       build/eco/NAME/layout                      ECO reports
``ECO_DRY_SOURCE``    results of the main build                  database folder of the dry run (section 5)
====================  =========================================  ==========================================

The start database and the old netlist are read as they are and never
remade. Their own rules would rebuild the layout or synthesize the changed
RTL over the old netlist, so ``make synth`` and the layout targets must not
run in the start build while an ECO is prepared.

Register names must match between the two netlists, and no register of the
start may disappear. Gate and net names may differ, because the copied
gates and the nets they drive are renamed with the prefix. A cone that
reads a port of the block stops the stage (ECO-0005), since the edit list
cannot yet map ports.

The stage writes ``removed.txt`` (start cells left without a load and
removed), ``clock.txt`` (clock leaf of each added register) and
``scan.txt`` (chain neighbour of each added register) into
``ECO_REPORTS``, and a new chain record beside its database. The log lines
that begin with ``ECO`` give the counts, and the frozen check after each
placing step gives the number of start cells moved, which must be 0.

2 Clock and scan hook-up
========================

Each added register becomes the scan twin of its synthesized flop. Its
clock pin joins the leaf of the nearest functional register on the
ungated clock, and it is stitched into the chains behind the nearest
functional scan flop, taking over that flop's chain load and scan enable.
``hookup.tcl`` holds this step, and ``eco.tcl`` and the dry run (section
5) both source it. The procedure that walks a clock net up to its root is
in flow/clock_root.tcl, which the clock tree stage also sources.

The stage stops with one of the following messages when the chains are
not as the hook-up needs them.

============  ================================================================
Message       Cause
============  ================================================================
ECO-0007      the chosen neighbour has no chain load, so it is off a chain
ECO-0008      the chosen neighbour drives nothing from QN, as a spare flop
              does, because the spare name rule does not match it
ECO-0009      a flop matches the spare name rule but drives a net
ECO-0010      a functional scan flop is on no chain of the new record
ECO-0011      a spare flop is on a chain of the new record
ECO-0012      a flop is on the new record more than once
============  ================================================================

3 Spare cells
=============

3.1 Naming rule
---------------

Every spare cell is named by the rule ``SPARE_NAME_PATTERN``, which is
``spare_c*`` (flow/config.mk). A cluster NN holds the cells
``spare_cNN_STEM`` and the tie nets ``spare_cNN_hi`` and ``spare_cNN_lo``.
No functional instance may match the rule. The stitch after global
placement leaves the matching flops off the chains, the clock tree stage
holds them dont_touch, and the ECO's hook-up never takes one as the chain
neighbour or the clock leaf of an added register.

Each cluster contains the cells of the following table. Their inputs are
tied, their outputs are open, and the flops' clock pins hang on the clock
tree with D, SI and SE tied low.

===========  ============================  ======  ==============
Stem         Cell                          Count   Inputs tied to
===========  ============================  ======  ==============
inv          INVx2_ASAP7_75t_R             2       high
buf          BUFx2_ASAP7_75t_R             1       high
nand2        NAND2x1_ASAP7_75t_R           1       low
nor2         NOR2x1_ASAP7_75t_R            1       low
aoi22        AOI22x1_ASAP7_75t_R           1       low
oai22        OAI22x1_ASAP7_75t_R           1       low
xor2         XOR2x1_ASAP7_75t_R            1       low
ao32         AO32x1_ASAP7_75t_R            1       low
oa332        OA332x1_ASAP7_75t_R           1       low
ao21         AO21x1_ASAP7_75t_R            1       low
or2          OR2x2_ASAP7_75t_R             1       low
sdfh         SDFHx1_ASAP7_75t_L            2       low
tiehi        TIEHIx1_ASAP7_75t_R           1       none
tielo        TIELOx1_ASAP7_75t_R           1       none
===========  ============================  ======  ==============

3.2 Metal-only ECO
------------------

A metal-only ECO keeps every base layer of the release. It may change
metal and via shapes only, so no cell is placed, moved, resized or
removed, and fill, taps and tie cells stay where they are. With spares it
may:

- move spare cell inputs from their tie nets to functional nets, and
  connect spare cell outputs to functional loads;
- disconnect functional pins from their old drivers and reroute the
  changed nets;
- take a spare flop into use with its clock pin on the leaf it already
  has, its D from the new logic, and SI, SE and QN stitched into a chain
  like every functional register.

A spare cell taken into use is renamed out of the rule, with the ECO's
name in place of ``spare`` (``spare_c07_nand2_0`` becomes
``eco3_c07_nand2_0``). A cell that still matches the rule but drives a net
stops the stitch (FLW-0021) and the ECO hook-up (ECO-0009), and a used
spare flop left off a chain fails the scan checks as any functional
register would. ``eco.tcl`` itself places new cells, so it makes a full
ECO and not a metal-only one. Section 4 describes the metal-only stage.

4 Metal-only ECO
================

A metal-only ECO rewires spare cells into the routed database of a release
and routes only the nets it changes. ECO 2 of release 2.2 (header bit 49,
``blend_occluded``) is made in this way on release 2.1's routed databases
of both grades. The change is written once, as spare-type gates between
registers of the patched RTL and nets found from them by structure. A
generator maps that description onto each grade's database and writes an
edit list, and ``metal.tcl`` applies the list, removes the wires of every
changed net, routes them again with the flow's router settings and writes
``6_1_fill.odb`` of the flow variant ``eco2``. No placement command runs,
and fill stays as it is. The final report and the GDS of the flow then
serve the variant unchanged.

4.1 Running it
--------------

The targets of the following table are in eco/eco2/eco2.mk. Each works on
the level of the make that runs it, so ``make eco2-final`` makes the
1.0 GHz level's ECO and ``make grade-1100-eco2-final`` the grade's. The
start database, its DEF, constraints and chain record are copied into
``BUILD/eco2/start`` before they are read.

======================  ==============================================================
Target                  Result
======================  ==============================================================
``eco2-src``            patched copy of the sources and its design.json (eco2/src.mk)
``eco2-synth``          synthesized netlist of the patched RTL for the level's clock
``eco2-edits``          edit list and spare report from the generator, compared with
                        the committed eco/eco2/edits_GRADE.txt and spares_GRADE.txt
``eco2-edits-update``   the generator's list and report copied into eco/eco2/
``eco2-stage``          ``6_1_fill.odb`` of flow variant ``eco2`` and its chain record
``eco2-final``          final report, GDS, DEF and netlist in ``BUILD/eco2/final``
``eco2-signoff``        sign-off of the level and every own check (section 4.6)
======================  ==============================================================

4.2 Description
---------------

eco/eco2/blend_occluded.eco holds the change, one statement a line, in the
forms of the following table. A signal is referred to by its name, by its
complement with a leading ``~``, or by the constants ``0`` and ``1``,
which are the cluster's tie nets.

==========================================  =======================================================
Statement                                   Meaning
==========================================  =======================================================
``signal NAME enable REGISTER``             the enable pin net of the clock gate that clocks
                                            REGISTER, found through the clock buffers
``signal NAME output REGISTER``             REGISTER's value; its flop drives the complement at QN
``signal NAME data REGISTER``               the net at REGISTER's D pin, which must be clock gated
``group REGISTER...``                       the following cells take spares of the cluster nearest
                                            to these registers or taken flops
``gate NAME TYPE PIN=SIGNAL...``            a spare of TYPE whose output is the new net NAME
``flop NAME REGISTER PIN=SIGNAL...``        a spare flop renamed to the register of the patched
                                            netlist; NAME is its value, ``~NAME`` its QN
``drive REGISTER/PIN SIGNAL``               a pin of a start register moved to a new signal
==========================================  =======================================================

Every register that takes a spare flop has a synchronous reset and a load
enable in logic, because the spare keeps the leaf of the ungated tree that
it has. The gates give the patched RTL's next state at every state,
unreachable ones included, because the equivalence starts from any
matching state of the paired registers. The header flag and each queue
flag take one OA332 for the hold multiplexer, with its enable from the tap
and its complement from an inverter, and a NOR2 with the reset, so that
``D = ~reset & (en ? new : held)``. The gate on the occlusion flag follows
the queue's read select, which reads entry 0 at head 0 and at the
unreachable head 3.

4.3 Generator
-------------

eco/eco2/spare_map.py reads the description, the start DEF, its chain
record and the synthesized netlist of the patched RTL. It resolves each
tap by structure and stops (``Spare map: STOP``) where a register has no
clock gate on its clock: synthesis merges hold multiplexers into and-or
cells, so a select cannot be read from them. A tap with several copies
through buffers and inverters gives each gate the copy of the wanted
polarity whose driver is nearest. Each gate takes a free spare of its type
from the cluster nearest to its group, and each taken flop is renamed to
the register's name in the synthesized patched netlist, which must hold it
exactly once.

Each taken flop joins a chain of the shortest length, so the 16 chains stay
within one flop of each other. It goes between two neighbours whose link
runs from QN to SI through buffers alone, on the clock leaf of one of them.
On the leaf of the flop before it, it takes the head of the link and keeps
the old link's hold buffers behind it, and on the leaf of the flop after
it, it takes the tail. Where no neighbour on a short chain shares its leaf,
the new flop's SI takes a spare buffer for hold. Its SE joins the
neighbour's scan enable net.

The generator writes the edit list with the resolved taps and the scan
positions at its top, the spare report (cells taken by type and cluster)
and the chain record after the change. The list and the report are
generated files, committed as eco/eco2/edits_1000.txt, edits_1100.txt,
spares_1000.txt and spares_1100.txt. ``eco2-edits`` fails when the
generator's output differs from them.

4.4 Edit list
-------------

An edit list holds one edit a line, in the forms of the following table.
Blank lines and lines that begin with ``#`` are skipped, and the edits are
applied in their order.

==============================  ==============================================================
Line                            Edit
==============================  ==============================================================
``take SPARE NEWNAME``          renames spare cell SPARE to NEWNAME, which takes it into use
``net NAME``                    creates the signal net NAME
``connect INST/PIN NET``        moves the pin to NET, off its old net
``reroute NET``                 removes the wires of NET, whose pins stay, so that it is routed
                                again
==============================  ==============================================================

SPARE must match ``SPARE_NAME_PATTERN`` and NEWNAME must not, so that a
spare in use leaves the rule as section 3.2 requires. A pin is connected
only once its cell is out of the rule, so every spare is taken before its
first ``connect``. A tie net counts as the old net of a spare input, and it
keeps its tie cell and the remaining spare inputs. Instance and net names
are written as in the DEF, with brackets escaped or not. ECO 2's first
lines take the header flag's inverter into use::

   take spare_c29_inv_0 eco2_c29_inv_0
   take spare_c29_oa332_0 eco2_c29_oa332_0

4.5 Stage
---------

The stage starts an incremental global route with the layers and
adjustments of the floorplan, applies the edits and then checks every
changed net for its driver. The wires of the changed nets are removed, tie
nets and nets of ``reroute`` lines among them, and the incremental global
route is finished. Detailed routing takes the flow's iteration limit
(``DETAILED_ROUTE_END_ITERATION``). A net that the change leaves with no
pin at all is removed.

The router may move wires of neighbouring nets to make room, so metal
layers outside the changed nets can differ from the start. On a large
block it can also stop with DRT-1231 (a pin without an access point) on a
net that the edits did not change. That net must then be listed in a
``reroute`` line and the stage run again.

Antenna faults are not repaired, because a diode is a new cell. The stage
stops on them instead, and on any violation that the router leaves. The
log lines that begin with ``ECO metal`` give the counts of edits, taken
spares, new and changed nets, rerouted nets, router violations and antenna
faults. The stage stops with one of the following messages, which follow
ECO-0012 of section 2. Each message of an edit names its line in the list.

============  ================================================================
Message       Cause
============  ================================================================
ECO-0013      a line that is not an edit, or a pin moved to the net it is on
ECO-0014      an instance that the database does not contain
ECO-0015      a pin that the cell does not have, or a supply pin
ECO-0016      a net that does not exist, or a supply or special net
ECO-0017      a ``take`` of a cell that does not match the spare name rule
ECO-0018      a new name that matches the rule or exists already
ECO-0019      a ``net`` line for a net that exists already
ECO-0020      a ``connect`` on a cell that still matches the rule
ECO-0021      an output moved to a net that has a driver already
ECO-0022      a changed net with loads and no driver, such as the old net of
              a driver pin that was moved away
ECO-0023      violations left by the router, no violation report, or a
              changed net without wires
ECO-0024      antenna faults after routing
============  ================================================================

4.6 Checks, mask list and bad inputs
------------------------------------

Each ECO level is signed off with its own configuration,
signoff/dowagiac_hdr_eco2.toml and signoff/dowagiac_hdr_1100_eco2.toml,
which include the grade's limits and name the patched design. Its
``[frozen]`` entry holds the ports, pins, pin order, outline, base layers
and clock tree to the start copy of the grade's DEF. ``base_layers``
requires the same cells in the same places, fill included, and goals hold
cells added, removed, resized and moved at 0. The clock tree keys its sinks
by instance name, so each renamed spare flop shows as one sink removed and
one added, and ``except`` lists them with the reason.

``eco2-signoff`` then runs every own check of the release on the ECO's
files, views included, and the checks of the following table.

=======================  ==============================================================
Target                   Check
=======================  ==============================================================
``eco2-checks``          LEF byte-identical and pin order equal to the base level's,
                         the committed edit list current, and the mask list
``eco2-mask-list``       the GDS compared with the base level's by layer; the layers
                         that differ are the mask list, and a base layer fails it
=======================  ==============================================================

The routed netlist is proved against the patched RTL by sign-off's own
equivalence checks, ``equiv`` against the patched synthesized netlist and
``rtl`` against the patched RTL. The Makefile's equivalence recipe, which
proves the placed netlist, paired no register of 7,876 in ECO 2's routed
netlist and ended with no answer (exit 2 after 18 minutes, run 051). The
cause was not isolated, and the recipe is not used for the ECO. The bad
netlist is therefore a ``[[fault]]`` of each ECO configuration
(eco/eco2/no_gate_fault.py), which sign-off plants in a copy and whose
``equiv`` must fail.

The bad inputs of the following table must fail. The edit lists are
written from the taps at the top of ECO 2's list.

=======================  ======================================================  ==============
Bad input                Change                                                  Failure
=======================  ======================================================  ==============
``take_functional``      ``take`` of the clock gate of the header flag's enable  ECO-0017
``driver_left``          QN of ``u_demux.head_data[49]`` moved to a new net      ECO-0022
``driven_output``        a free spare inverter's output moved onto that QN net   ECO-0021
``eco2-map-bad``         the header flag's enable asked of ``u_demux.hunting``,  Spare map: STOP
                         which has no clock gate
``no_occlusion_gate``    ``u_merge.occluded_1/D`` back on the occlusion flag,    ``equiv`` fails
                         the gate taken out (sign-off fault)
``eco2-mask-list-bad``   a copy of the GDS with a shape added on a base layer    mask list FAIL
``eco2-checks-bad``      a copy of the LEF with one pin moved by a grid step     LEF FAIL
=======================  ======================================================  ==============

5 Dry run
=========

``make eco-dry-run`` checks the hook-up on a routed database with spares
without writing any layout. It copies ``6_final.odb`` and
``scan_chains.txt`` from ``ECO_DRY_SOURCE`` (the main build's results by
default) into build/eco/dry_run/start, adds one scan flop that abuts the
first spare flop, by name, on a side nearer to that flop than to any
other, and runs ``hookup.tcl``. The added flop is not legalized. It passes when the added flop follows the
nearest functional flop on its chain, shares its scan enable, hangs on a
leaf of the ungated clock and stands behind it in the new record. A
database without spares gets one spare flop, ``spare_c99_sdfh_0``, on a
clock leaf with QN open, so that the neighbour choice is tested either way.

``make eco-dry-run-grades`` runs the dry run and every bad input on the
routed databases of both grades, into build/eco/dry_run and
build/eco/dry_run_1100 (``ECO_DRY_DIR``), with ``ECO_DRY_THREADS``
threads. On release 2.1's databases both grades passed, and every bad input
stopped with its message (run 051).

The bad inputs of the following table must each stop the hook-up with
their message. ``make eco-dry-run-bad`` runs the first and
``make eco-dry-run-bad-chains`` the others, and each passes only when
every run stops as expected.

==================  ================================================  ========
Run                 Bad input                                         Message
==================  ================================================  ========
``rule_off``        ``SPARE_NAME_PATTERN`` set to a name no cell has  ECO-0008
``link``            chain load of the nearest functional flop cut     ECO-0007
``driven``          QN of the spare flop connected to a net           ECO-0009
``dropped``         last flop of the start record deleted             ECO-0010
``spare_on_chain``  spare flop added to the start record              ECO-0011
``twice``           last flop of the start record repeated            ECO-0012
==================  ================================================  ========
