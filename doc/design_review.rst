..
   =====================================================================
   design_review.rst  Review findings of the block plan
   =====================================================================

========================================
Dowagiac-HDR Design Review
========================================

1 Findings
==========

The plan was reviewed before design work by reviewers who had the
requirements and the plan only, and later by a second reading of the plan.
Findings C1 to C7 come from a reading of the signed-off block (run 010) and
its records. Findings E1 to E3 are those of the review of the ECO 1 plan
(black level, Dowagiac-HDR Specification, section 2.4), findings G1 to G3
those of the review of the plan of speed grade 1100 (specification, section
12), findings B1 to B5 those of the review of the release 2.0 plan
(specification, sections 11 and 13), and findings H1 to H5 those of the
review of the release 2.1 plan (area and power recovery, specification,
sections 6.1, 6.3, 7.1 and 14), and findings K1 to K4 those of the
review of the release 2.2 plan (ECO 2, header bit 49, metal-only on both
grades, eco/README.rst, section 4). Each finding is a failing case worked
through the plan or the block. The following table gives every finding, its
fix and the test or run that covers it. Bench runs are named by their
``+test`` argument (tb/hdr_tb.sv), and the ``levels`` run came with release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - W = 240: the pixel path on block k - W - 1 needs the vector of block
       k, which is only found at the end of step k, so each step grows to
       about 720 cycles.
     - high
     - The pixel path works on block k - W - 2, the drain is W + 2 steps and
       the vector fields are a ring of 720 entries (specification 3.1, 4.2).
     - ``workload`` (``FIGURE block_cycles``), ``sizes`` (2 x 2 frames)
   * - R2
     - The clock gates are shut during reset, so gated registers keep a
       random state and a packer count starting mid-block misplaces TLAST.
     - high
     - Every gate is enabled while ``reset`` is high, and the minimum reset
       length of four cycles covers the gate latch (specification 6.1, 6.2).
     - ``reset_header``, ``reset_frame``, ``reset_traffic``; sign-off's
       gate-level runs of every bench run from three random starts and all
       ones (run 007)
   * - R3
     - The raw window is reloaded at every block row start, and the first
       block of a row ends 450 to 568 cycles after the one before.
     - medium
     - The pixel path is decoupled from the search step and catches up, and
       luma strips come first in each step (specification 3.1, 3.2).
     - ``workload`` (W = 8, with row starts, and the assertion that no luma
       strip waits a whole step)
   * - R4
     - Pixel repetition at a frame edge breaks the Bayer phase: a green
       output pixel reads a red neighbour.
     - medium
     - Raw strips repeat the nearest edge Bayer quad (interface 4.3).
     - ``edges``
   * - R5
     - The engine clock gate drops the strip refill at a block change.
     - medium
     - The engine gate is enabled from the first refill read until the best
       candidate is written (specification 6.1).
     - every run with more than one block
   * - R6
     - A frame of 240 x 1 leaves three sets of header fields live, and the
       plan kept two.
     - medium
     - Header fields travel in a queue of three frames, a header waits while
       three frames are in flight, H is at least 2 (specification 3.3).
     - ``sizes``
   * - R7
     - A reset that ends between the two beats of a header makes the block
       take beat 1 as beat 0, and a beat is taken while in reset.
     - medium
     - ``s_axis_tready`` takes the pin value of ``rst_n`` and the header
       carries a start code (interface 7).
     - ``reset_header``, ``reset_frame``, ``reset_traffic``
   * - R8
     - The first outline leaves 0.076 um2 for each non-scan cell.
     - medium
     - The outline is derived from the placed cell area at 56% utilization.
     - run 003: 57.0% after detailed placement in a 197.64 x 148.23 um die
   * - R9
     - With three engines the refill takes 26 cycles, not 13.
     - medium
     - The cycle budget gives 327 cycles for three engines
       (specification 3.2).
     - search unit bench at ``SAD_ENGINES`` = 3; ``workload`` at the chosen
       value
   * - R10
     - The register-to-register budget of 900 ps leaves out skew, clock
       derate and the SRAM clock-to-output.
     - medium
     - Logic is budgeted at 700 ps and SRAM output paths at 570 ps
       (specification 7).
     - run 003 (placed, +19.4 ps at SS) and run 007 (sign-off, setup
       +36.1 ps at SS, hold +7.7 ps at FF)
   * - S1
     - After a reset in mid-frame, the old frame's raw tiles that follow the
       next header are stored as the new frame's and fill the raw ring, and
       the block hangs.
     - high
     - Each header carries ``pending``, and after a reset the block drops
       TDEST 3 to 5 tiles until that many current blocks have passed
       (interface 7).
     - ``reset_frame``, ``reset_traffic``
   * - S2
     - A vector ring addressed by the block number within a frame lets a new
       frame overwrite the last vectors of the one before (128 x 96 blocks,
       and every frame of 2 or 3 block rows).
     - medium
     - The ring index is the search's block count since reset, modulo 720,
       across frames (specification 4.2).
     - ``make long-run``: three back-to-back frames of 128 x 96 blocks,
       whose 12,288 blocks wrap the ring 17 times inside each frame and start
       each frame at another entry (16,328,606 cycles). ``sizes`` and
       ``workload`` do not reach it: a ring that restarts at each frame
       passes both and fails the long run.
   * - S3
     - With a change of W or H the source order of the earlier frame's raw
       tiles is undefined, giving wrong pixels or a hang.
     - medium
     - A frame with another W or H is sent only after every raw strip and
       current block of earlier frames (interface 3).
     - ``sizes``
   * - C1
     - The README gives DRC as 0, while the kit's deck reports 82,277
       markers in rules that stock blocks also break, so the table does not
       say what was judged.
     - medium
     - The README gives the judged count (0) and the stock marker count by
       rule, and says that the deck runs on a sample of windows.
     - sign-off ``drc`` check of the release run
   * - C2
     - The placement picture shows macros and halos but no cells, so the
       data flow of the floorplan cannot be read from it.
     - medium
     - doc/images/placed.png draws the routed cells coloured by unit, with
       the SRAMs labelled by wrapper instance. A congestion map of global
       routing is kept with the run records.
     - ``make pictures``; runs/010-congestion.rst
   * - C3
     - The layout constraints give ``scan_en`` a multicycle of 10/9, and no
       sign-off mode times a change of the enable.
     - medium
     - ``scan_enable_check`` (tb/scan_enable_check.sv) fails any simulation
       in which a rising edge of ``clk`` comes less than 10 ns after
       ``scan_en`` changes. It watches the testbench, the scan shift
       simulation and the reset X check, and is cited beside the exception.
     - every bench run; ``make own-scan`` and its bad input
       ``own-bad-scan-enable`` (a change 2 ns before an edge)
   * - C4
     - Back-to-back frames of 128 x 96 blocks are not run, so the ring
       wrap inside a frame and across a frame change is unchecked (S2).
     - medium
     - A long run outside CI, called by ``make signoff``.
     - ``make long-run`` and its bad input ``long-run-bad`` (runs/012)
   * - C5
     - No record shows the worst paths, so the known timing risks cannot be
       judged against the layout.
     - medium
     - ``make worst-paths`` times the signed-off layout with sign-off's
       parasitics and sorts the ten worst setup paths at SS and hold paths
       at FF into classes.
     - runs/013-worst-paths.rst (runs/011-worst-paths.rst for run 011)
   * - C6
     - Hold at FF is +11.9 ps with a repair margin of 15 ps, and the
       margin is not derived against the SRAM inputs' 50 ps hold.
     - low
     - The margin is derived in the specification (section 7.1). The
       derivation shows no shortfall, so the layout was left as it was for
       this finding.
     - sign-off ``slack`` check; runs/013-worst-paths.rst (SRAM inputs)
   * - C7
     - The all-modules mutant draw catches 26 of 30 against a bar of 26,
       with six survivors argued unreachable.
     - low
     - The ``pressure`` run holds the output back for 1,000 to 3,000 cycles
       at a time while three frames are in flight. It catches 44 drawn
       mutants but no survivor. A monitor over all twelve runs measured the
       conditions that the three named survivors need, and no run reached
       them (runs/012). The draw and the RTL are unchanged.
     - ``pressure``; sign-off ``mutants`` check (26 of 30, 18 of 20)
   * - E1
     - The level queue is on the gated clock and loses its writes. After
       reset a header with its black level arrives while the pixel path is
       idle (pixel block 0 starts only at step W + 2), so ``pixel_clk`` has
       no edge and the new level keeps its reset value of 0. Frame 0 is
       merged with B = 0, and a dark block (L = S = 64, w = 256) gives
       1,024 where the model gives 0. Any header after the pixel path
       drains does the same.
     - high
     - The levels are header queue fields on ``clk`` with a synchronous
       reset, and the first-stage registers hold L' and S', so no pipeline
       register is added (specification 2.4, 3.4).
     - ``levels``, whose first frame after reset and a frame after a
       change of W and H have nonzero levels; the long run with levels in
       all three frames; bench and gate simulation of the ECO
       configuration, runs 018 and 019
   * - E2
     - One level serves two exposures. Long frames have a pedestal of 64
       and short frames 72, with g = 2,048 and a dark scene. On a long
       frame one level of 64 leaves S' = 8 from the interpolated short
       exposure, so a block with w = 0 gives 1,024 and one with w = 256
       gives 0, the step that the ECO is meant to remove. On the next,
       short frame the level of 72 is taken from the long I, and the
       offset alternates frame by frame.
     - high
     - Two levels, B_C for the current frame and B_N for P and N
       (specification 2.4).
     - ``levels``, with unequal levels and levels that change from frame
       to frame; the long run with levels (163, 601), (600, 288) and
       (260, 646); runs 018 and 019
   * - E3
     - The hunt after reset can lock onto beat 1 of a three-beat header.
       The plan put the level in a third header beat, so beat 1 of a legal
       header had TLAST low. With table[0..5] = 70, 41, 17, 9, 36, 8 and
       table[10] = 128, beat 1 holds the start code in bits 31:0, W = 64,
       H = 2 and ``pending`` = 512. A reset after beat 0 makes the hunt take
       beat 1 as a header, with the wrong size and ratio, and 512 current
       blocks are discarded.
     - low
     - The levels move to a frame parameters tile of one beat (TDEST 6),
       taken only as the first tile after an accepted header. The header,
       its decode and the hunt stay as in release 1.0, and release 1.0
       drops the tile, so either source works with either release
       (interface 4.5, specification 5.1).
     - ``reset_header``, ``reset_frame`` and ``reset_traffic``, unchanged;
       the reset between a header and its parameters tile in ``levels``;
       runs 018 and 019
   * - G1
     - Repair after the clock tree still times 1000 ps. The grade sets
       909 ps in its functional constraints, but the layout constraints of
       release 1.0 source ``dowagiac_hdr.func.sdc`` by name, so the clock
       tree, the repair after it, routing and the final report of the
       grade time the 1.0 GHz file. Repair then passes paths that fail at
       909 ps, as 116 endpoints of the layout of release 1.1 would
       (run 021).
     - high
     - The grade has its own layout constraints
       (``dowagiac_hdr_1100.layout.sdc``), which source its 909 ps
       functional file, and its build sets every constraint variable
       (``SDC_FILE``, ``LAYOUT_SDC``, ``FUNC_SDC``, ``CLOCK_SDC``,
       ``CLOCK_PERIOD_PS``) in flow/config_1100.mk and flow/grade_1100.mk
       (specification 12).
     - The stage check of the constraint files that each flow stage writes
       (scripts/flow_checks/sdc_period.py) and its bad input ``make
       grade-1100-sdc-bad``, which refuses the 1.0 GHz file of release 1.0;
       the placed timing of the grade at 909 ps, run 022
   * - G2
     - The budget table of the plan leaves out failing paths. The layout of
       release 1.1 has 117 endpoints under +101 ps at 1.0 GHz, and 116 of
       them would fail at 909 ps with the same cells. The merge blend
       product (8 endpoints, -11.4 ps at 909 ps) and the split of the SAD
       engine into row sum, penalty product and cost sum stand in no
       earlier class list.
     - high
     - A table of every endpoint under +101 ps in twelve classes, with the
       lever of each class (run 021), and the worst path of each class at
       909 ps (specification 12.2, 12.6).
     - runs/021-grade-endpoints.rst and its bad inputs (``make
       grade-endpoints-bad``); worst paths by class at 909 ps, run 022
       (worst class +34.1 ps at SS) and the sign-off run of the grade, run
       025 (+62.4 ps at SS)
   * - G3
     - The IR drop of the grade eats the chip's share. Release 1.0 takes
       8.20 mV on VDD and 9.38 mV on VSS of the 21.0 mV of each rail, and a
       chip is built to the rest. With about 10% more current the grade
       takes about 9.0 and 10.3 mV, so a chip built to the share of release
       1.0 exceeds 3%. The first trial on the grid of release 1.0 gave 8.96
       and 10.57 mV (run 022).
     - medium
     - The static drop of the grade is held at or below that of release
       1.0 on each rail, with denser M5 and M6 straps where needed. The M9
       straps are the supply pins and are kept. Sign-off holds the worse
       rail to 9.38 mV and ``make grade-1100-ir`` holds VDD to 8.20 mV
       (specification 12.5).
     - runs 022 and 023 (grid trials); the sign-off run of the grade, run
       025 (7.92 mV on VDD, 9.26 mV on VSS), with ``make grade-1100-ir``
       and its bad input
   * - B1
     - The fold changes files that the lock of speed grade 1100 held:
       design.json, the bench in tb/ and the ECO 1 patch. Release 2.0 then
       fails the lock check, and the bench cannot be hardened.
     - high
     - The bench lock is lifted, and the lock holds only the limits files
       of the two levels (signoff/dowagiac_hdr.limits.toml and
       signoff/dowagiac_hdr_1100.limits.toml). The bench is hardened
       independently of the fold, so that its new checks are not written
       from the folded RTL: the level-queue faults are caught by the bench's
       own runs with a cover count, ``levels`` checks every frame, and the
       mutants are drawn at seeds 1, 2 and 3.
     - ``signoff run --only lock,design,bench`` in CI
   * - B2
     - A spare flop that is dont_touch stops scan stitching (ODB-0369) and
       the tree builder, which cannot connect its clock pin (ODB-0370).
     - high
     - The spares are created after global placement. Gates, tie cells and
       tie nets are dont_touch. The spare flops stay free for the tree and
       are held out of repair by name right after it
       (flow/cts_repair.tcl; specification 11.3).
     - the spare trial, run 028; the CI flow of both levels through
       detailed placement with spares
   * - B3
     - Spare flops off the chains break the chain checks, which expect
       every scan flop on a chain, and the ECO stitch, which can take a
       spare flop as the chain neighbour of an added register and find no
       chain on its output.
     - medium
     - One naming rule, ``SPARE_NAME_PATTERN = spare_c*``, in scan
       stitching, the floorplan target check, the own scan check and the
       ECO scripts (specification 11.4). Each fails on a functional
       register off a chain and is seen failing on a bad input.
     - the CI target check with spares and ``make spare-targets-bad``;
       ``make spare-scan-bad``; the ECO dry run (``make eco-dry-run`` and
       ``make eco-dry-run-bad``)
   * - B4
     - An earlier release cannot pass against a newer lock. A release
       rebuilt from its commit is judged against the lock beside the
       checkout, which is that of release 2.0. Releases 1.0 and 1.1 lack
       the limits file of speed grade 1100 that it holds, and any later
       change to a locked file fails every earlier release.
     - high
     - A release is rebuilt from its commit in a checkout with no newer
       lock beside it, where the lock check is not applicable. The README
       gives the commands.
     - the README's rebuild commands; a rerun of an earlier release is
       not part of release 2.0
   * - B5
     - A regular grid leaves the luma bank channels without spares. A cell
       at (20.9, 145.9) um, in the channel between the west luma banks, is
       43.9 um from the nearest grid site south of the banks.
     - medium
     - Clusters are added wherever a cell is farther than the reach, the
       channels included: after the grid, a cluster goes at the free point
       farthest from every cluster until none is more than 26 um away
       (specification 11.1).
     - the own distance check (scripts/signoff_checks/spare_cells.py),
       which reports the worst cell and its place
   * - H1
     - Global routing's repair undoes the margin and cell levers. Run 024
       counted 4,712 hold buffers after the tree's repair and 6,085 in the
       final layout. That repair sets the don't-use list again and repairs
       with the one margin of flow/config.mk, so a lever set only in the
       tree hook is repaired back with BUFx2 at 15 ps.
     - high
     - The margin is ``HOLD_SLACK_MARGIN``, which both repairs read, and
       the trial of the kit's hold cells freed them in both repairs through
       one script that the tree hook and the global-route step both
       sourced. Hold buffers are counted at the tree, at global routing and
       in the final layout, and each lever is judged after global
       routing's repair.
     - the class report's hold buffers by stage on every trial (run 044)
       and on both final layouts (runs 045 and 046)
   * - H2
     - The SRAM clock offset is bounded by skew, and a uniform margin on
       SRAM nets takes its gain back. The own clock check counts the SRAM
       clock pins in the 80 ps skew at SS, and a class margin in place of
       the proportional early derate charges tens of picoseconds to all 720
       SRAM inputs.
     - high
     - The offset is one tree level (``SRAM_CLOCK_LEVELS``), derived from
       the skew budget left by the gated tree (specification 7.1), and is
       judged with the margin. The early derate on the SRAM data nets stays.
     - the own clock check with the SRAM clock pins, and the class report's
       SRAM input hold buffers, on the trials (run 044) and both final
       layouts (runs 045 and 046)
   * - H3
     - A clock gate in front of an SRAM clock pin stops the flow (FLW 31),
       and with the hooks changed an ICGx1 drives the 25 fF pin in 59 ps at
       FF and 128 ps at SS, which makes the SRAM clock later and breaks the
       skew limit.
     - high
     - No gate stands in front of an SRAM clock pin. The clock gates that
       synthesis infers serve register enables only, the RTL is unchanged,
       and each SRAM keeps its own clock buffer on the ungated tree.
     - the own clock check (SRAM clock pins on the tree, none behind a
       gate), the equivalence check of the placed netlist, and the RTL
       proof, unchanged
   * - H4
     - Threshold voltage swaps cannot show in the power at TT. Cell leakage
       at TT is about 0.05 mW of the block's 1.084 mW, and LVT to RVT
       lowers a BUFx2's internal energy by about 4%, against the 1.7 mW
       that 6% of the power outside the SRAMs needs.
     - medium
     - The power recovery stage of the trials downsized and swapped no
       threshold voltage. It resized no cell, because the repairs had
       already sized every cell with slack down, and it was dropped. The
       power target is met at its cause, the flops' clock, through clock
       gates on register enables.
     - the class report's power by class and sign-off's power groups
       before and after each lever (runs 043 and 044)
   * - H5
     - The port-chain target is mis-defined. The wire from each input pin
       to its first register takes in ``clk`` and ``scan_en``, which drive
       trees, and the 2.5 ps bound on the driven model difference lies
       below the 2.9 ps that run 038 gives after the two detours.
     - medium
     - ``clk`` and ``scan_en`` are left out, each path is measured along
       the routed wires from pin to register, and the driven model bound
       is 3.0 ps at SS, TT and FF.
     - ``make port-chains`` and ``make port-chains-bad`` on both final
       layouts, and the views' driven comparison (runs 045 and 046)
   * - K1
     - A case of the bench already sets bit 49. The generator builds the
       third header of ``malformed`` with reserved bits 49, 55, 70, 87 and
       127 set, so with ECO 2 that frame is blended, and the expected
       output of release 2.1's model no longer holds for it.
     - high
     - The patched copy writes ``malformed`` again with the patched model,
       and the case ``blend_frames`` keeps the other reserved bits set with
       bit 49 clear in one frame and set in the next. Written again,
       ``malformed`` came out byte-identical, because its third frame has
       no occluded block, and the other twelve cases of release 2.1 are
       held byte-identical by ``make eco2-src``.
     - ``make eco2-src`` and ``make eco2-bench`` (the patched bench on the
       patched RTL), and sign-off's bench and gate-level runs on both ECO
       netlists (runs 054 and 055)
   * - K2
     - The new registers' load enables have no name to map by. The header
       flag loads with ``u_demux.header_long``, whose enable is more than
       40 two-input gates, and the queue entries' enables sit at clock
       gates under names that the tools made and that differ between the
       grades.
     - high
     - The change is written once (eco/eco2/blend_occluded.eco) with each
       enable found by walking back from the register's clock to its clock
       gate, and a stop where none is there. The gates give the patched
       RTL's next state at every state, the read select at head 3
       included.
     - the generator on both grades (eco/eco2/edits_1000.txt and
       edits_1100.txt, with the resolved taps at their top), its stop on
       ``make eco2-map-bad``, and sign-off's equivalence of both ECO
       netlists (runs 054 and 055)
   * - K3
     - The frozen clock tree keys its sinks by instance name, so each
       spare flop renamed to its register shows as one sink removed and
       one added, 8 changes per grade.
     - medium
     - Both ECO configurations list the four spare flops and the two
       register patterns under ``except``, with the reason.
     - sign-off's frozen check on both ECO levels (run 051 showed the 8
       changes before the list, runs 054 and 055 pass with it)
   * - K4
     - ``make signoff`` runs the port-chain rule at each base level, which
       release 2.1 misses after three attempts (10 and 5 ports over), and a
       metal-only change moves no cell, so no release run of four levels
       could end with status 0.
     - medium
     - The miss stands in signoff/pending under the own check's key
       ``port-chains``, with its figures and cause, and ``make signoff``
       reports a listed own miss as open. A listed check that passes fails,
       so the row cannot outlive the miss.
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean clone (run 056)
