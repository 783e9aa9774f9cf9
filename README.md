# Dowagiac-HDR

Dowagiac-HDR is the alternating-exposure HDR video reconstructor of a
four-sensor camera SoC, hardened as an arrayable ASAP7 macro. For each frame
of a sensor that alternates long and short exposures, it estimates motion
between the two neighbouring frames of the other exposure (full search of
8 x 8 luma blocks over +/-16 x +/-6, forward and backward), filters the
vectors, interpolates the missing exposure, removes each exposure's black
level and merges it with the current frame into 20-bit linear pixels. One
instance serves one 8 MP sensor at 60 fps, and four abut in a row. The block
has one clock, eight SRAM macros, a 128-bit AXI4-Stream input and a 64-bit
AXI4-Stream output. It comes in two speed grades from one RTL, in one
outline and with one pin order: `dowagiac_hdr` at 1.0 GHz and
`dowagiac_hdr_1100` at 909 ps (1.1 GHz).

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of the 1.0 GHz level of release 2.0
(run 033) without its supply grid: window banks in the north corners, raw
SRAMs facing each other across the pixel path in the south, vector SRAMs in
the south corners, sync pins at mid height on the west and east edges.
doc/images/placed.png shows the cells coloured by unit with the 44 spare
clusters ringed, and doc/images/routed_1100.png and placed_1100.png show
speed grade 1100 (run 032). `make pictures` and `make grade-1100-pictures`
draw them.

## Status

Release 2.0 is the base that a chip's next tape-out takes. It folds ECO 1's
black level into rtl/, writes the stream demultiplexer's header table from
one process, hardens the bench against the faults found since release 1.0,
places spare-cell clusters for metal-only ECOs, and implements both speed
grades from that one RTL in release 1.0's outline, pins and supply share. It
is a drop-in for releases 1.1 and 1.2: same function, abstract, pin order
and static drop per rail.

Both levels are **signed off** at their targets. The 1.0 GHz level's full
sign-off with --record passed (run 033, `SIGNOFF PASS dowagiac_hdr: 29
passed`), as did speed grade 1100's (run 032, 28 passed with the rebuilt
check failing only on release 1.2's views, which that run then replaced).
The grade's release run passed (run 034, `SIGNOFF PASS dowagiac_hdr_1100:
30 passed`, record 15 of 15). From a clean clone of ddd2da0 with an empty build folder, `make signoff SIGNOFF_ARGS=--release` ended in `SIGNOFF PASS dowagiac_hdr: 30 passed` and `SIGNOFF PASS dowagiac_hdr_1100: 30 passed`, with every own check passing and all 42 bad inputs failing as expected, in 119 minutes 58 seconds (run 036). The DEF digests equal the main build's, and `make views` then took 8 seconds with the committed views of both levels byte-identical to the build. The RTL is
release 1.1's patched RTL with the demultiplexer's one-process header table,
proved equal to it register for register (`make rtl-proof`), and it
synthesizes at 1.0 GHz to the same netlist as release 1.1's RTL (run 029).
Any later RTL change needs its reason from a report, a review or a failing
test, written in its commit message.

Each figure below names its run in runs/ and the commit of its layout. The
1.0 GHz level's layout is that of commit 50ab4bc (DEF digest 1bb54d36, full
sign-off with --record in run 033), and speed grade 1100's is that of
commits b52ec40 to 50ab4bc, which give it the same DEF (digest 1834e1c5,
full sign-off with --record in run 032). The records are committed in
ddd2da0. Releases 1.1 (run 019) and 1.2 (run 025) stand beside them.

| Target | Limit | 1.0 GHz (`dowagiac_hdr`) | 1100 (`dowagiac_hdr_1100`) | Release 1.1, 1.0 GHz | Release 1.2, 1100 | Runs | State |
|---|---|---|---|---|---|---|---|
| Function | release 1.1's, bit-exact | bench, gate simulation 24 of 24, long run with levels: 16,328,607 cycles, 0 errors | the same | the same | the same | 033, 032 | met |
| RTL against release 1.1's patched RTL | proved | 12,687 register bits matched, 20,790 of 20,790 points proved (`make rtl-proof`) | same RTL | | | CI, 698e81e | met |
| Lint, multiple drivers fatal | no fatal warning; release 1.1's demux fails | 0 errors, 14 warnings (13 UNUSEDSIGNAL); `make lint-bad` fails release 1.1's demux | same RTL | | | CI, 698e81e | met |
| Throughput, cycles per block | at most 448 | 439 | 439 | 439 | 439 | 033, 032 | met |
| Setup at SS, TT, FF, func, extracted, 5% OCV | slack at least 0 | +37.6, +191.0, +269.1 ps | +32.5, +155.9, +216.3 ps | +43.9, +230.2, +295.6 | +62.4, +176.4, +228.1 | 033, 032 | met |
| Hold at SS, TT, FF | slack at least 0; FF at least 6 ps for a top (specification 7.1) | +30.0, +19.8, +13.0 ps | +30.3, +20.2, +9.9 ps | +29.4, +18.9, +10.2 | +29.8, +19.8, +11.5 | 033, 032 | met |
| Setup at SS, shift, 100 MHz | slack at least 0 | +6,499 ps | +6,595 ps | +6,550 | +6,611 | 033, 032 | met |
| Clock insertion and skew at SS, SRAM and spare clock pins included | at most 350 and 80 ps | 268.9, 25.9 ps | 263.9, 17.5 ps | 262.9, 28.3 | 266.6, 24.5 | own clock check, 033, 032 | met |
| Vt mix (RVT, LVT, SLVT) | SLVT at most 32% | 68.0%, 29.9%, 2.2% | 67.8%, 29.3%, 2.9% | SLVT 2.9% | 67.0%, 27.5%, 5.5% | own Vt check, 033, 032 | met |
| Utilization of the core | none | 60.1% | 60.1% | 60.2% | 59.8% | own check, 033, 032 | recorded |
| Standard cells, with and without spares | about 50,000 planned, spares not counted | 62,291 and 61,587 | 61,378 and 60,674 | 62,152 | 60,604 | own spare check, 033, 032 | recorded |
| Power at TT, workload | recorded | 79.1 mW, 50.7 mW in SRAMs | 86.9 mW, 55.6 mW in SRAMs | 79.3 mW | 86.7 mW | 033, 032 | recorded |
| Static IR drop, VDD | at most 8.20 mV (release 1.0) | 7.22 mV | 7.93 mV | 8.19 mV | 7.92 mV | `make ir-check`, 033, 032 | met |
| Static IR drop, VSS | at most 9.38 mV (release 1.0), goal | 8.43 mV | 9.27 mV | 9.38 mV | 9.26 mV | goal, 033, 032 | met |
| Outline, pins, pin order | equal to release 1.0's (views/slot) | LEF byte-identical, 317 pins equal | the same | the same | the same | `make slot-checks`, 033, 032 | met |
| DRC, judged rules | no marker | 0 (87,642 stock markers, not judged) | 0 (87,299 stock markers, not judged) | 0 | 0 | 033, 032 | met |
| LVS | clean | clean | clean | clean | clean | 033, 032 | met |
| Spare clusters | about 40, every type within 30 um of every standard cell | 44 clusters of 16 cells, worst 26.81 um (TIELO) | 44 clusters, worst 27.51 um (AOI22) | none | none | own spare check, 033, 032 | met |
| Spare leakage at TT | recorded | 0.302 uW, 0.03% of 1.084 mW | 0.302 uW, 0.03% of 1.089 mW | | | own spare check, 033, 032 | recorded |
| Liberty against flat timing, no driver, SS, TT, FF | within 10 ps | 1.22, 0.59, 0.51 ps | 0.85, 0.56, 0.57 ps | 1.05, 0.50, 0.49 | 0.70, 0.41, 0.47 | views of 033, 032 | met |
| Liberty against flat timing, BUFx4 driver | within 10 ps | 5.33, 4.91, 3.46 ps | 1.95, 1.46, 1.45 ps | 2.35, 1.48, 1.52 | 1.69, 1.56, 1.44 | views of 033, 032 | met |
| Hand-off SDC against its source, func and shift, SS, TT, FF | within 2 ps | 0.21, 0.33, 0.13 ps (both modes) | 0.25, 0.91, 0.14 ps (both modes) | 0.09, 0.26, 0.15 (func) | 1.16, 0.29, 0.51 (func) | views of 033, 032 | met |
| Two abutted instances, sync chain | slack at least 0, slew within the model's limit | setup +283.7 ps at SS, hold +125.8 ps at FF, slew 105.6 of 274.6 ps | setup +313.8 ps, hold +119.4 ps, slew 25.3 of 319.2 ps | +310.2, +147.5 | +265.9, +127.5 | views of 033, 032 | met |
| Mutants, default draw and seeds 2 and 3 | 26 of 30, 14 of 20 each | 27 and 19; seed 2: 26 and 19; seed 3: 26 and 19 | same bench | 26, 18; seed 2: 22, 17 | 26, 18 | 033, 037 | met |
| Coverage, lines and branches | 90% | 98.8%, 97.5% | same bench | 98.6%, 97.4% | 98.6%, 97.4% | 033 | met |
| Level-queue faults | both caught by the bench's own runs | both fail the `levels` run (`make bench-faults`) | same bench | missed | missed | CI, 6be0925 | met |
| Views equal to the build | byte-identical | rebuilt 7 of 7 | rebuilt 7 of 7 | | | 036, 034 | met |
| Release run of each configuration | SIGNOFF PASS | 30 passed in the clean clone (run 036); the run in the main build (035) was killed for memory | 30 passed, record 15 of 15 | | | 036, 035, 034 | met |
| Clean-clone `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS for both | both pass, 119 min 58 s; views equal to views/ and views/1100/ | | | | 036, ddd2da0 | met |

Hold at FF of the 1.0 GHz level was +5.1 ps with release 1.0's constraints
(run 028), below the 6 ps that the hold budget keeps. The layout
constraints now halve the early wire delay of the nets into the SRAM data
inputs for repair (runs/030-sram-hold.rst). The 1.0 GHz level dropped
9.67 mV on VSS with release 1.0's grid in run 032, so both levels now take
the grid with the second M5 and M6 straps that speed grade 1100 had in
release 1.2, which gave 8.43 mV (run 033). Setup of the grade at SS is
29.9 ps below release 1.2's; its worst paths are listed in
runs/032-signoff.rst, and runs/038-ci-and-traces.rst (section 3) sets the
loss beside the spread of earlier runs.

The DRC deck of the kit runs on a sample of windows, and its markers in the
15 rules that stock blocks also break are counted but not judged. The IR
drop rests on an assumed bump plan (specification, section 9), and the SRAM
power and timing on typical-only models, so they are estimates. The block
is a single level, so flat timing across a hierarchy does not apply.

## Releases

Every release is a commit of main. The following table names them. A
release's sign-off compared the limits and bench of its time with the lock
beside the checkout, so a rebuild of an earlier release is judged in a clone
with no newer lock folder beside it, where the sign-off command reports its
lock check as not applicable (Dowagiac-HDR Design Review, finding B4). Rerunning earlier releases is not part of
release 2.0.

| Release | Commit | Levels | What it is | Rebuild |
|---|---|---|---|---|
| 1.0 | 754f9dd | `dowagiac_hdr` | the block at 1.0 GHz | `git clone REPO r10 && cd r10 && git checkout 754f9dd && make signoff SIGNOFF_ARGS=--release` |
| 1.1 | 8c09d45 | `dowagiac_hdr`, `dowagiac_hdr_eco1` | ECO 1, the black level, on release 1.0's routed database | the same with 8c09d45 |
| 1.2 | 9ed2abc | the two above and `dowagiac_hdr_1100` | speed grade 1100 of release 1.1 at 909 ps | the same with 9ed2abc |
| 2.0 | ddd2da0, documents in the commits after it | `dowagiac_hdr`, `dowagiac_hdr_1100` | black level in the RTL, demux fix, hardened bench, spare cells, both grades from one RTL | `make signoff SIGNOFF_ARGS=--release` |

Cloned beside release 2.0's lock, an earlier release fails its lock check,
because releases 1.0 and 1.1 lack the limits file of speed grade 1100 that
it holds. The release runs of the earlier releases are runs 015 (1.0), 020
(1.1) and 027 (1.2).

## Open items

- The mutant draws of seeds 2 and 3 reach exactly 26 of 30, with no margin.
  Every survivor of the three draws that no short test reaches is listed
  with its reason in tb/README.rst, section 7.
- Both level-queue faults are caught by one run, `levels` at seed 2; the
  other eleven runs pass with either fault.
- No source order of the interface reaches a header that waits with three
  frames in flight. The case `header_wait` keeps the order that reaches it
  as a robustness case, labelled as outside the interface.
- Verilator 5.046 reports MULTIDRIVEN only for writers on different clocks,
  so the lint's own shared-writer check (scripts/rtl_checks/lint.py) is what
  fails release 1.1's demultiplexer. Fourteen warnings stay, thirteen of
  them UNUSEDSIGNAL in rtl/, none fatal.
- The RTL proof matches registers by name and proves their next states
  (equiv_simple); clocks are compared by net name and edge, assertions are
  left out, and 16 unused register bits drop out on both sides alike. A
  whole-design induction did not finish in 30 minutes and is not run.
- Hold at FF into the SRAM data inputs of the 1.0 GHz level relies on a
  layout-only early net derate (runs/030-sram-hold.rst). Speed grade 1100
  holds +9.9 ps at FF, 3.9 ps above the 6 ps budget for a top.
- Setup at SS of speed grade 1100 is +32.5 ps, 29.9 ps below release 1.2's.
  No run traced the cause. Runs 022 and 025 differed only in the grid and
  spread by 24 to 85 ps per class, so the loss lies within what a changed
  placement input has given (runs/038-ci-and-traces.rst, section 3).
- In the 1.0 GHz layout, `sync_in[9]` and `sync_in[11]` run about 115 um
  out and back to first synchronizer stages 8.5 um from their pins. The
  stitch hook moves only a port net's first cell to its pin, and it left a
  second inverter of each net where global placement had put it, about
  85 um in, where repair later built on it (`make port-nets`,
  runs/038-ci-and-traces.rst, section 2). This gives the level's
  BUFx4-driven model difference of 5.33 ps at SS. Every limit holds, and
  the released layout was not changed. Moving the whole chain to the pin
  is left to the next release. The scan inputs' nets reach 92.2 um and
  79.0 um to their first registers in the two levels, not traced.
- With the kit's own Liberty, whose clock-gate arcs carry a condition, the
  hand-off shift SDC times no port, because its reference register sits
  behind a clock gate. The shift comparison uses sign-off's copy of the
  libraries, which drops the condition (flow/views.mk).
- The metal-only ECO stage (eco/metal.tcl, eco/README.rst section 4) was
  run on one small demonstration change of the 1.0 GHz layout, two spare
  inverters on one net, whose sign-off passed with its base layers, logic
  and clock tree frozen (run 040). A larger change may need antenna repair,
  which the stage cannot make without new cells. One of its two bad
  netlists fails the equivalence by an undecided proof (13 minutes), not by
  a difference found.
- The ECO dry run and the metal-only stage need a routed database, so they
  run neither in CI nor in `make signoff`.
- The items of earlier releases stand: the assumed bump plan, typical-only
  SRAM views, DRC judged on a sample with the stock rules not judged,
  abutted instances not run through DRC or LVS, and the long run at full
  output speed only.

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs the RTL lint and its bad input (`make lint lint-bad`), the sign-off
command's lock, design, bench, coverage and mutant checks, the bench's fault
and corner checks (`make bench-faults bench-bad`), the RTL proof against
release 1.1's patched RTL and its bad inputs (`make rtl-proof
rtl-proof-bad`), and then for each level the flow through detailed
placement with its stage checks (unconstrained endpoints, constraints that
match nothing, macro legality, supply connections, the period of every
constraint file a stage wrote), the floorplan and scan target check with its
bad inputs and the spare name rule's bad inputs (`check check-bad
spare-targets-bad`), the equivalence proof of the placed netlist against the
RTL and the early sign-off of the placed design. The proof runs beside its
bad inputs, and the two levels' early sign-offs run side by side. From a
clean clone it took 15 min 45 s (run 042).

`make signoff` builds each level from synthesis to GDS, extracts it with the
sign-off command's parasitics check, builds the hand-off views from that
extraction, and then runs the full sign-off and the own scripts: scan shift
through every chain, the scan enable window, the four-state reset check, the
SLVT share, clock insertion and skew at every corner with the SRAM and spare
clock pins, utilization (`make own-checks`); the long run with levels; the
model comparisons with and without the BUFx4 driver and the hand-off SDC
comparisons of both modes at SS, TT and FF; the abutment check; the check
that the views carry the signed-off digests; the VDD drop (`make
ir-check`); the LEF and pin-order comparisons with release 1.0's
(`make slot-checks`); and the spare checks (`make spare-checks`). Each own
check also runs on a bad input that must fail. The 1.0 GHz level comes
first, then speed grade 1100 (`make grade-1100-signoff`). Add
`SIGNOFF_ARGS=--release` for the release bars. Any flow, check or view
target runs for the grade as `make grade-1100-TARGET`.

Outside CI: `make mutant-draws` runs the mutant draws of seeds 2 and 3
(about 16 minutes), `make eco-dry-run eco-dry-run-bad` hooks one register
up beside a spare cluster on a routed database, `make metal-demo` runs the
metal-only ECO stage's demonstration on the 1.0 GHz layout, with its
sign-off (`metal-signoff`), its proof and the bad inputs
(`metal-equiv metal-stage-bad metal-equiv-bad`),
`make placed-paths` and `make worst-paths` list the worst paths by class
after placement and after sign-off, `make port-nets` lists the longest
routed port nets with their cells, and `make pictures` draws the layout.

`make views` writes into build/views and build/1100/views the GDS, the LEF
abstract, the Liberty models at SS, TT and FF, the routed netlist, one SPEF
for all three corners (the kit has one set of extraction rules), the
hand-off SDC of each mode and the pin-order file. The text views are
committed in views/ and views/1100/, and sign-off holds them equal to the
build. doc/integration.rst is the datasheet for chip integration, and
eco/README.rst describes how a later ECO takes the spare cells.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, scan enable checker, long run, bench faults and mutant draws, unit benches, simulation models of the macros |
| model/ | bit-exact reference model and case generators |
| tests/ | bench cases written by the model, a bad flow setting, and release 1.1's RTL as the reference of the RTL proof (tests/formal) |
| constraints/ | SDC for the `func` and `shift` modes and for the layout, of both levels |
| flow/ | flow settings, layout hooks, spare clusters, view writers, slot checks, and the settings of speed grade 1100 |
| scripts/ | own sign-off scripts, spare checks, RTL lint and proof, view checks, path reports, pictures, the floorplan target check |
| signoff/ | sign-off configurations of both levels and of the metal-only ECO demonstration, and the locked limits of both levels |
| views/ | committed text views for integration (speed grade 1100's in views/1100/, release 1.0's LEF and pin order in views/slot/) |
| eco/ | cone copy, scripted ECO stage, clock and scan hook-up with the spare rule, ECO dry run, metal-only ECO stage with spares |
| runs/ | run table, sign-off records and run records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, OpenROAD and OpenSTA, KLayout's Python module,
Verilator, Yosys, Python 3 with numpy, and docutils for the documents.
Synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are given in tools/README.rst.
