# Dowagiac-HDR

Dowagiac-HDR is the alternating-exposure HDR video reconstructor of a
four-sensor camera SoC, hardened as an arrayable ASAP7 macro at 1.0 GHz and,
as speed grade 1100, at 1.1 GHz in the same slot. For
each frame of a sensor that alternates long and short exposures, it estimates
motion between the two neighbouring frames of the other exposure (full search
of 8 x 8 luma blocks over +/-16 x +/-6, forward and backward), filters the
vectors, interpolates the missing exposure and merges it with the current
frame into 20-bit linear pixels. One instance serves one 8 MP sensor at 60 fps,
and four abut in a row. The block has one clock, eight SRAM macros, a 128-bit
AXI4-Stream input and a 64-bit AXI4-Stream output.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of run 013 without its supply grid:
window banks in the north corners, raw SRAMs facing each other across the
pixel path in the south, vector SRAMs in the south corners, sync pins at mid
height on the west and east edges. doc/images/placed.png shows the cells
coloured by unit, and runs/013-congestion.png the usage of global routing.
`make pictures` draws all three.

## Status

The block is **signed off** and released as 1.0 at commit 754f9dd (see
Release). Release 1.1 adds the black level of ECO 1 on release 1.0's routed
database and is commit 8c09d45 (see Release 1.1). Release 1.2 is speed
grade 1100, the same block implemented again for 909 ps in the same outline
and pins, signed off at its targets (see Release 1.2). The RTL is frozen at
commit 6c5bbd6 (rtl/ has not changed since, and ECO 1's RTL changes are a
patch in eco/eco1/), and the outline is fixed at 197.64 x 148.23 um
(29,296 um2). From RTL freeze on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

The targets against measured results are given in the following table. Each
figure names the run in runs/ and its commit. Run 015 is the release run,
from a clean clone of 754f9dd, and its layout has the DEF digest of run 013.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles per block | at most 448 | 439 | 015, 754f9dd | met |
| Die area | at most 29,296.2 um2 | 29,296.2 um2 | 015, 754f9dd | met |
| Setup at SS, func, 1.0 GHz, extracted, 5% OCV | slack at least 0 | +43.8 ps | 015, 754f9dd | met |
| Setup at SS, shift, 100 MHz | slack at least 0 | +6,550 ps | 015, 754f9dd | met |
| Hold at SS, TT, FF (func and shift) | slack at least 0 | +34.5, +20.1, +10.2 ps | 015, 754f9dd | met |
| Clock insertion delay at SS | at most 350 ps | 262.6 ps | own clock check, 015 | met |
| Clock skew at SS, SRAM pins included | at most 80 ps | 28.6 ps | own clock check, 015 | met |
| SLVT share of cells | at most 32% | 2.8% | own Vt check, 015 | met |
| Static IR drop per rail | at most 3% | 1.17% VDD, 1.34% VSS | 015, 754f9dd | met |
| DRC, judged rules | no marker | 0 | 015, 754f9dd | met |
| DRC, stock rules (not judged) | none | 82,104 markers in 15 rules | 015, 754f9dd | recorded |
| LVS | clean | clean | 015, 754f9dd | met |
| Liberty models against flat timing, no driver | within 10 ps | 1.06, 0.51, 0.49 ps at SS, TT, FF | 015, 754f9dd | met |
| Liberty models against flat timing, BUFx4 driver | within 10 ps | 2.35, 1.48, 1.52 ps at SS, TT, FF | 015, 754f9dd | met |
| Hand-off SDC against the source constraints | within 2 ps | 0.52, 0.42, 0.33 ps at SS, TT, FF | 015, 754f9dd | met |
| Two abutted instances, sync chain | slack at least 0, slew within the model's limit | setup +310.2 ps at SS, hold +147.5 ps at FF, slew 38.9 of 319.7 ps at SS | 015, 754f9dd | met |
| Starting utilization | 56% | 56.0% at the floorplan, 59.9% routed | 003, 015 | met |
| Placed cells | about 50,000 | 54,514 placed, 61,607 routed | 003, 015 | met |
| Power at TT, workload | none | 79.1 mW, 50.7 mW in SRAMs | 015, 754f9dd | recorded |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 015, 754f9dd | met |
| Coverage, lines and branches | 90% | 98.6%, 97.2% | 015, 754f9dd | met |
| Long run, three back-to-back 128 x 96 frames | every beat equal to the model | 16,328,606 cycles, 0 errors | 015, 754f9dd | met |
| Equivalence, routed netlist to RTL | proved | routed to synthesized netlist proved; synthesized netlist to RTL proved but for 342 register next states, which 64 random runs of 20,000 cycles found equal; the placed netlist proved equal to the RTL by `make equiv` | 015, 754f9dd; CI | met |

The DRC deck of the kit runs on 60 of the die's 300 windows, drawn at
random, and its markers in the 15 rules that stock blocks also break
(V7.M8.AUX.2 30,374, V4.M5.AUX.2 19,367, V5.M6.AUX.2 9,653, V2.M3.AUX.2
9,165, M1.S.2 4,278, LIG.S.4-5 4,277, V6.M7.AUX.2 2,901, M4.S.5 1,631 and
seven rules with 323 or fewer) are counted but not judged. The block is a
single level, so flat timing across a hierarchy does not apply. The IR drop
rests on an assumed bump plan (specification, section 9), and the SRAM power
and timing on typical-only models, so they are estimates.

## Release

Release 1.0 is commit 754f9dd. From a clean clone of it with no build folder,
`make signoff SIGNOFF_ARGS=--release` ended in `SIGNOFF PASS dowagiac_hdr:
30 passed` with every own script, the long run, both model comparisons, the
hand-off constraint check and the abutment check passing, in 49 minutes 15
seconds. `make views` then took 5.5 seconds, and the committed views were
byte-identical to the ones built (run 015, runs/015-release.rst). The layout
was built and characterized in run 013 (runs/013-port-cells.rst,
runs/013-worst-paths.rst), and run 014 wrote the sign-off record
(runs/signoff.csv) from the same layout.

The text views that integration reads are in views/, and `make views`
writes the GDS, the routed netlist and the single SPEF into build/views.
doc/integration.rst is the datasheet. The findings of the block's review are
closed in doc/design_review.rst (C1 to C7). Items that stay open:

- Six mutants survive, four of them in all modules against a bar met with no
  margin (runs/004, runs/012).
- The worst hold slack at FF is +10.2 ps into an SRAM input, 4.2 ps above the
  allowance for a top's flat timing (specification, section 7.1).
- The IR drop rests on an assumed bump plan, and the SRAMs have typical-only
  timing and power views.
- DRC is judged on a sample of windows, the stock rules are not judged, and
  abutted instances were not run through DRC or LVS.
- The hand-off shift SDC is not compared against its source, only the
  functional one.
- The long run takes the output at full speed only.

## Release 1.1 (ECO 1, black level)

ECO 1 subtracts each exposure's black level before the merge, so that the
output offset no longer moves with the blend weight (specification, section
11; doc/interface.rst, section 4.5). The levels come in a one-beat TDEST 6
tile after each header, and a source that sends none gets release 1.0's
output. The RTL, model, bench and case changes are the patch
eco/eco1/black_level.patch, which `make eco1-src` applies to a copy in
build/eco1/src. `make eco1` makes the change on the routed database of
release 1.0 (eco/eco1/eco.tcl), and signoff/dowagiac_hdr_eco1.toml signs it
off with the block's limits unchanged. rtl/ and the layout scripts are
release 1.0's, and `make final` still rebuilds its database with the DEF
digest of runs 013 to 015.

Release 1.1 is commit 8c09d45. The ECO's layout is **signed off**: the
full sign-off wrote the record (run 018, `SIGNOFF PASS dowagiac_hdr_eco1:
30 passed`), and the release run passed (run 019, `SIGNOFF PASS
dowagiac_hdr_eco1: 31 passed`). From a clean clone of 8c09d45 with an empty build folder, `make signoff
SIGNOFF_ARGS=--release` ended in `SIGNOFF PASS dowagiac_hdr: 30 passed` and
`SIGNOFF PASS dowagiac_hdr_eco1: 31 passed`, with every own script, both
long runs, the model, hand-off constraint and abutment checks, the signed
views and the LEF comparison passing, in 104 minutes (run 020). Both DEF
digests equal the main build's (release 1.0 dd03c4d0, ECO 5fe08693), and
`make views` then took 10.6 seconds with the committed views of both
releases byte-identical to the build. The runs are recorded in
runs/017-eco1-layout.rst and runs/018-eco1-signoff.rst. The text views of
release 1.1 are in views/eco1/; the LEF is byte-identical to release 1.0's.
doc/integration.rst, section 10, lists what the chip changes.

The ECO's targets against measured results are given in the following
table. Release 1.0's figures are in the table of the Status section.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Ports, pins, pin order, outline | unchanged | unchanged | frozen check, 019, 8c09d45 | met |
| Placement | no release 1.0 cell moved | 0 moved, 0 resized, 56 removed (listed in the configuration) | frozen check and goal, 019 | met |
| Clock tree | unchanged but for the added registers | 98 registers added | frozen check, 019 | met |
| Cells and nets changed | recorded | 601 cells added, 56 removed, 997 nets rerouted | frozen check, 019 | recorded |
| Equivalence, final netlist to synthesized patched RTL | proved | proved (scan_en at 0) | equiv, 019 | met |
| Function with levels, release 1.0 cases | bit-exact with the model | 12 bench runs pass, case `levels` included; gate simulation 24 of 24 | bench and gatesim, 019 | met |
| Throughput, cycles per block | at most 448 | 439 | 019, 8c09d45 | met |
| Scan | every added register on a chain | 12,484 stages shifted through 16 chains | own scan check, 018 | met |
| Setup at SS, TT, FF, func, extracted, 5% OCV | slack at least 0 | +43.9, +230.2, +295.6 ps (release 1.0: +43.8, +230.4, +296.0) | 019, 8c09d45 | met |
| Setup at SS, shift | slack at least 0 | +6,550 ps | 019, 8c09d45 | met |
| Hold at SS, TT, FF | slack at least 0 | +29.4, +18.9, +10.2 ps (release 1.0: +34.5, +20.1, +10.2) | 019, 8c09d45 | met |
| Clock insertion and skew at SS | at most 350 and 80 ps | 262.9 and 28.3 ps | own clock check, 018 | met |
| SLVT share, utilization | at most 32%; none | 2.9%; 60.2% | own checks, 018 | met |
| Static IR drop per rail | at most 3% | 1.17% VDD, 1.34% VSS | 019, 8c09d45 | met |
| DRC, judged rules | no marker | 0 (82,478 stock markers in 15 rules, not judged) | 019, 8c09d45 | met |
| LVS | clean | clean | 019, 8c09d45 | met |
| Power at TT, workload | none | 79.3 mW | 019, 8c09d45 | recorded |
| Mutants and coverage of the patched RTL | 26 of 30, 14 of 20, 90% | 26 of 30, 18 of 20; 98.6% lines, 97.4% branches | 019, 8c09d45 | met |
| Long run with levels | every beat equal to the model | 16,328,607 cycles, 0 errors, levels in all three frames | own long run, 018 | met |
| LEF abstract | byte-identical to release 1.0's | byte-identical (`make eco1-checks`, bad copy fails) | 018 | met |
| Liberty against flat timing | within 10 ps | 1.05, 0.50, 0.49 ps without a driver, 2.35, 1.48, 1.52 ps with BUFx4, at SS, TT, FF | views of 018 | met |
| Hand-off SDC against the source constraints | within 2 ps | 0.09, 0.26, 0.15 ps at SS, TT, FF | views of 018 | met |
| Two abutted instances, sync chain | slack at least 0, slew within the model's limit | setup +310.2 ps at SS, hold +147.5 ps at FF, slew 38.9 of 319.7 ps | views of 018 | met |
| Views equal to the build | byte-identical | rebuilt 7 of 7; clean clone's views equal to views/eco1/ | 019, 020, 8c09d45 | met |
| Clean-clone `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS for both | both pass, 104 min | 020, 8c09d45 | met |

The hold slack at SS fell by 5.1 ps because 30 of the new registers joined
the clock leaf of the merge costs' registers, whose scan input path from
the interpolator now sets the figure (runs/018-eco1-signoff.rst). Items
that stay open for release 1.1, beside those of release 1.0:

- The `levels` case checks the frames before its reset weakly: frame 2 is
  lost to the reset.
- The bench of the signed-off configuration never writes the level queue
  in the cycle of a pop, and all twelve of its runs pass with either of two
  one-line faults there. `make eco1-probe` (ffce294, after the release
  commit, in `make ci`) reaches that corner and a parameters tile after a
  header that waited, and catches both faults; the patched RTL passes it
  (eco/eco1/probe/README.rst). Its cases are tuned to one latency and seed,
  and the waiting header needs a source order outside interface section 3.
- A second mutant draw (`--seed 2`) catches 22 of 30, below the bar; all
  eight survivors are in release 1.0 logic (runs/017-eco1-layout.rst).
- The `malformed` case keeps its stimulus, but its expected output changed,
  because its garbage TDEST 6 tile now sets frame 0's levels.
- eco/eco1/eco.tcl carries its own copy of the clock_root procedure of
  flow/cts_repair.tcl, and signoff/dowagiac_hdr_eco1.toml repeats release
  1.0's modes, macros, supply sources and scan entries, because release
  1.0's signed-off files stay as they are.

## Release 1.2 (speed grade 1100)

Speed grade 1100 is the block of release 1.1, black level included,
implemented again from synthesis for a functional period of 909 ps at SS
(1.1 GHz, 641 Mpix/s per instance at 439 cycles per block), in release
1.0's outline and with its pins and pin order, so that a chip can place
either grade in the same slot (specification, section 12). It is a set of
settings on the block's own flow: flow/grade_1100.mk runs every flow, check
and view target in build/1100 with release 1.1's patched sources, the
grade's constraints (constraints/dowagiac_hdr_1100.func.sdc and
.layout.sdc) and flow/config_1100.mk, and signoff/dowagiac_hdr_1100.toml
signs it off under the locked limits at 0.909 ns. Every flow stage holds the
constraint files it wrote to the grade's period, and `make
grade-1100-sdc-bad` shows that check refusing the 1.0 GHz file. Release
1.0's constraint and flow files are unchanged.

Only two settings differ from release 1.0. Synthesis runs at 909 ps, which
rebuilds the sums and products of the merge and the engines, since
synthesis sizes their carry networks to the timing: every class of the 117
endpoints under +101 ps at 1.0 GHz (run 021) closed in the first trial
(run 022), without other synthesis, Vt, tree or repair settings. The grid
(flow/pdn_1100.tcl) halves the pitch of the SRAM grid's M5 and M6 straps and
of the core M6 straps, because the first trial dropped 8.96 mV on VDD and
10.57 mV on VSS at the east SRAMs, over release 1.0's share (runs 022 and
023). The
M9 supply straps are unchanged. The runs are recorded in
runs/021-grade-endpoints.rst, runs/022-grade-trial.rst and
runs/024-grade-signoff.rst.

The grade is **signed off** at 909 ps. The full sign-off wrote the record
(run 025, `SIGNOFF PASS dowagiac_hdr_1100: 29 passed`, commit ef884c2).
The release run on the grade's configuration passed at commit e681be0 (run
026, `SIGNOFF PASS dowagiac_hdr_1100: 30 passed`, the record 15 of 15, in
21 minutes). Release 1.2 is commit 9ed2abc. From a clean clone of it with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` ended in `SIGNOFF PASS
dowagiac_hdr: 30 passed`, `SIGNOFF PASS dowagiac_hdr_eco1: 31 passed` and
`SIGNOFF PASS dowagiac_hdr_1100: 30 passed`, with every own script, the
long runs, the view checks and all 25 bad inputs behaving as expected, in
130 minutes 46 seconds, partly beside a CI run (run 027). The DEF digests
equal the main build's (release 1.0 dd03c4d0, ECO 1 5fe08693, grade
a68abf38), and `make views` then took 13 seconds with the committed views
of all three byte-identical to the build.

The grade's targets against measured results are given in the following
table, with release 1.1's figure beside where it differs.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Outline and pins | every pin's layer, shape and place and the outline of release 1.0's LEF | LEF byte-identical to release 1.0's; `make grade-1100-checks` passes, its bad copy fails | 025, 9f6f776 | met |
| Pin order | equal to release 1.0's file | 317 pins equal | 025, 9f6f776 | met |
| Equivalence | final netlist proved equal to release 1.1's RTL | final netlist to synthesized netlist and synthesized netlist to RTL proved (12,484 of 12,484 registers); placed netlist of run 024 to RTL by `make grade-1100-equiv` | 025, ef884c2; 024 | met |
| Function | locked bench on the RTL and the netlists | 12 bench runs pass, gate simulation 24 of 24 | 025, ef884c2 | met |
| Throughput, cycles per block | at most 448 | 439 | 025, ef884c2 | met |
| Setup at SS, TT, FF, func, 909 ps, extracted, 5% OCV | slack at least 0 | +62.4, +176.4, +228.1 ps (1.1 at 1.0 GHz: +43.9, +230.2, +295.6) | 025, ef884c2 | met |
| Setup at SS, shift, 100 MHz | slack at least 0 | +6,611 ps | 025, ef884c2 | met |
| Hold at SS, TT, FF | slack at least 0 | +29.8, +19.8, +11.5 ps (1.1: +29.4, +18.9, +10.2) | 025, ef884c2 | met |
| Worst setup path by class at SS | slack at least 0 | every class closed: SAD engine +62.4, merge +63.3, window broadcast +64.8, port +71.0 ps (run 021 less 91 ps: -39.9, -47.1, -27.8, +9.1) | worst paths of 025 | met |
| Clock insertion and skew at SS | at most 350 and 80 ps | 266.6 and 24.5 ps | own clock check, 025 | met |
| Vt mix of cells, SLVT share | SLVT at most 32% | 67.0% RVT, 27.5% LVT, 5.5% SLVT (release 1.0: 71.4, 25.8, 2.8) | own Vt check, 025 | met |
| Utilization | none | 59.8% (1.1: 60.2%), 60,604 cells | own check, 025 | recorded |
| Static IR drop, VDD | at most release 1.0's 8.20 mV | 7.92 mV (1.13%) | `make grade-1100-ir`, 025 | met |
| Static IR drop, VSS (worse rail) | goal at most 9.38 mV | 9.26 mV (1.32%) | goal, 025 | met |
| Power at TT, workload | recorded beside release 1.1's | 86.7 mW, 55.6 mW in SRAMs (1.1: 79.3 mW) | 025, ef884c2 | recorded |
| DRC, judged rules | no marker | 0 (87,497 stock markers in 15 rules, not judged) | 025, ef884c2 | met |
| LVS | clean | clean | 025, ef884c2 | met |
| Mutants and coverage | 26 of 30, 14 of 20, 90% | 26 of 30, 18 of 20; 98.6% lines, 97.4% branches | 025, ef884c2 | met |
| Scan | every register on a chain | 12,484 stages shifted through 16 chains | own scan check, 025 | met |
| Long run with levels | every beat equal to the model | 16,328,607 cycles, 0 errors | own long run, 025 | met |
| Liberty against flat timing | within 10 ps | 0.70, 0.41, 0.47 ps without a driver, 1.69, 1.56, 1.44 ps with BUFx4, at SS, TT, FF | views of 024 | met |
| Hand-off SDC against the source constraints | within 2 ps | 1.16, 0.29, 0.51 ps at SS, TT, FF | views of 024 | met |
| Two abutted grade instances at 909 ps | slack at least 0, slew within the model's limit | setup +265.9 ps at SS, hold +127.5 ps at FF, slew 31.8 of 319.0 ps | views of 024 | met |
| Views equal to the build | byte-identical | rebuilt 7 of 7 | 025 | met |
| Release run on the grade's configuration | SIGNOFF PASS | 30 passed, record 15 of 15 | 026, e681be0 | met |
| Clean-clone `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS for all three | all three pass, 130 min 46 s; views equal to views/, views/eco1/, views/1100/ | 027, 9ed2abc | met |
![Routed layout of speed grade 1100](doc/images/routed_1100.png)

The picture shows the grade's signed-off layout (run 025) without its
supply grid, in release 1.0's floorplan. doc/images/placed_1100.png shows
its cells by unit, and `make grade-1100-pictures` draws both. Items that stay
open for release 1.2, beside those of releases 1.0 and 1.1:

- rtl/hdr_stream_demux.sv writes `header_table` from two always_ff
  processes, which IEEE 1800-2017, section 9.2.2.4, forbids. The simulator
  warns of it on every run, and a strict simulator rejects the file. rtl/
  is release 1.0's and the grade keeps release 1.1's sources, so it is fixed
  at the next change of the base RTL.
- The bench misses the two level-queue faults that `make eco1-probe`
  catches, and a second mutant draw (`--seed 2`) is below the bar. The
  bench is locked for the grade, so both wait for a later job.
- The grade's VSS drop keeps 0.12 mV to release 1.0's share and its FF hold
  11.5 ps, 5.5 ps above the allowance for a top's flat timing.
- The hand-off SDC differs from its source by 1.16 ps at SS, more than
  release 1.0's 0.52 ps but within the 2 ps limit.
- flow/grade_1100.mk reuses ECO 1's `ECO1_VIEWS=no` to keep a sub-make's
  `make views` to one layout.

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its stage checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), the floorplan and scan target check and its bad-input
run, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed design, and the lock, design and bench checks
of the ECO 1 configuration on the patched copy (build/eco1/src) with its
probe (`make eco1-probe`). For speed grade 1100 it adds the lock and design
checks of its configuration, its flow through detailed placement with the
stage period checks and their bad input, the equivalence proof of its placed
netlist against release 1.1's RTL and the early sign-off of its placed
design. The bench of release 1.1 already runs, so it does not run twice.

`make signoff` builds the block from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`), extracts it with the sign-off
command's parasitics check, builds the hand-off views from that extraction,
and then runs the full sign-off, the own scripts (`make own-checks`: scan
shift through every chain, the scan enable window, the four-state reset
check, the SLVT share, clock insertion and skew at every corner, and
utilization, each also on a bad input), the long run and its bad input, the
model and hand-off constraint comparisons at SS, TT and FF, the check of two
abutted instances, and the check that the views carry the signed-off digests.
It then does the same for release 1.1 (`make eco1-signoff`): the ECO on the
routed database (`make eco1`), its extraction, views, full sign-off under
signoff/dowagiac_hdr_eco1.toml, own scripts, long run with levels, view
checks and the LEF comparison with release 1.0 (`make eco1-checks`).
Last comes speed grade 1100 (`make grade-1100-signoff`): its flow from
synthesis at 909 ps, extraction, views, full sign-off under
signoff/dowagiac_hdr_1100.toml, own scripts, long run with levels, view
checks, the VDD drop against 8.20 mV (`make grade-1100-ir`), the LEF and
pin-order comparisons with release 1.0 (`make grade-1100-checks`) and the
stage period check's bad input. Add `SIGNOFF_ARGS=--release` for the
release bars. `make views` alone rebuilds the views of all three and refuses
a layout other than the signed-off one. Any flow, check or view target runs
for the grade as `make grade-1100-TARGET` (for example `grade-1100-place`,
`grade-1100-worst-paths`).

`make views` writes into build/views the GDS, the LEF abstract, the Liberty
models at SS, TT and FF, the routed netlist, one SPEF for all three corners
(the kit has one set of extraction rules), the hand-off SDC of each mode and
the pin-order file. The text views are committed in views/, and sign-off
holds them equal to the build. The views of release 1.1 go to
build/eco1/views, and their text views are committed in views/eco1/. doc/integration.rst is the datasheet for chip
integration. `make worst-paths` writes the tables of runs/013-worst-paths.rst,
and `python3 model/make_cases.py` regenerates the bench cases from the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, scan enable checker, long run, unit benches, simulation models of the macros |
| model/ | bit-exact reference model and case generators |
| tests/cases/ | bench cases written by the model, and a bad flow setting |
| constraints/ | SDC for the `func` and `shift` modes, and for the layout |
| flow/ | flow settings, layout hooks and view writers, and the settings of speed grade 1100 (grade_1100.mk, config_1100.mk, pdn_1100.tcl) |
| scripts/ | own sign-off scripts, view checks, path reports, pictures, the floorplan target check |
| signoff/ | sign-off configuration and the locked limits |
| views/ | committed text views for integration (release 1.1's in views/eco1/, speed grade 1100's in views/1100/) |
| eco/ | ECO 1: the patch of RTL, model, bench and cases, the cone and ECO scripts, their make include |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, OpenROAD and OpenSTA, KLayout's Python module,
Verilator, Python 3 with numpy, and Yosys. Synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are given in
tools/README.rst.
