# Dowagiac-HDR

Dowagiac-HDR is the alternating-exposure HDR video reconstructor of a
four-sensor camera SoC, hardened as an arrayable ASAP7 macro at 1.0 GHz. For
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
Release). The RTL is frozen at commit 6c5bbd6 (rtl/ has not changed since),
and the outline is fixed at 197.64 x 148.23 um (29,296 um2). From RTL freeze
on, an RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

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

## ECO 1 (black level), toward release 1.1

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

**The ECO's layout is not signed off, and release 1.1 is not made.** The
ECO's targets against the figures measured so far are given in the
following table.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Ports, pins, pin order, outline | unchanged | unchanged | frozen check, 017, 9418a5e | met |
| Placement | no release 1.0 cell moved | 0 moved, 0 resized, 56 removed (listed in the configuration) | frozen check, 017 | met |
| Clock tree | unchanged but for the added registers | 98 registers added | frozen check, 017 | met |
| Equivalence, final netlist to synthesized patched RTL | proved | proved (scan_en at 0) | equiv, 017 | met |
| Function with levels, release 1.0 cases | bit-exact with the model | 12 bench runs pass, case `levels` included | bench, 9418a5e | met |
| Throughput, cycles per block | at most 448 | 439 | bench, 9418a5e | met |
| Scan | every added register on a chain | 12,484 stages shifted through 16 chains | own scan check, 017 | met |
| Setup at SS, func | slack at least 0 | +43.9 ps | 017 | met |
| Hold at SS, TT, FF | slack at least 0 | +29.4, +18.9, +10.2 ps | 017 | met |
| Clock insertion and skew at SS | at most 350 and 80 ps | 262.9 and 28.3 ps | own clock check, 017 | met |
| Mutants and coverage of the patched RTL | 26 of 30, 14 of 20, 90% | 26 of 30, 18 of 20; passed | worktree run before the patch was cut | met |
| LEF abstract | byte-identical to release 1.0's | byte-identical to views/dowagiac_hdr.lef (cmp); `make eco1-checks` not run | views of 017 | met, check open |
| Liberty against flat timing | within 10 ps | 1.05, 0.50, 0.49 ps without a driver, 2.35, 1.48, 1.52 ps with BUFx4, at SS, TT, FF | views of 017 | met |
| Hand-off SDC against the source constraints | within 2 ps | 0.09, 0.26, 0.15 ps at SS, TT, FF | views of 017 | met |
| Two abutted instances, sync chain | slack at least 0, slew within the model's limit | setup +310.2 ps at SS, hold +147.5 ps at FF, slew 38.9 of 319.7 ps | views of 017 | met |
| DRC, LVS, power, IR, gate simulation | as release 1.0 | not run | | open |
| Long run with levels | every beat equal to the model | not run in the project | | open |

Runs 016 and 017 are recorded in runs/017-eco1-layout.rst. The views of
017 were built from that run's partial extraction, not from a full
sign-off. Open: the full sign-off of the ECO's layout and its record, the
views of release 1.1 committed in views/eco1/, `make eco1-checks`, `make eco1-long-run`, the release run
and the release 1.1 figures in doc/integration.rst, section 10.

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through detailed placement with its stage checks
(unconstrained endpoints, constraints that match nothing, macro legality,
supply connections), the floorplan and scan target check and its bad-input
run, the equivalence proof of the placed netlist against the RTL, and the
early sign-off of the placed design.

`make signoff` builds the block from synthesis to GDS (`synth`, `floorplan`,
`place`, `cts`, `grt`, `route`, `final`), extracts it with the sign-off
command's parasitics check, builds the hand-off views from that extraction,
and then runs the full sign-off, the own scripts (`make own-checks`: scan
shift through every chain, the scan enable window, the four-state reset
check, the SLVT share, clock insertion and skew at every corner, and
utilization, each also on a bad input), the long run and its bad input, the
model and hand-off constraint comparisons at SS, TT and FF, the check of two
abutted instances, and the check that the views carry the signed-off digests.
Add `SIGNOFF_ARGS=--release` for the release bars. `make views` alone
rebuilds the views and refuses a layout other than the signed-off one.

`make views` writes into build/views the GDS, the LEF abstract, the Liberty
models at SS, TT and FF, the routed netlist, one SPEF for all three corners
(the kit has one set of extraction rules), the hand-off SDC of each mode and
the pin-order file. The text views are committed in views/, and sign-off
holds them equal to the build. doc/integration.rst is the datasheet for chip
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
| flow/ | flow settings, layout hooks and view writers |
| scripts/ | own sign-off scripts, view checks, path reports, pictures, the floorplan target check |
| signoff/ | sign-off configuration and the locked limits |
| views/ | committed text views for integration |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, OpenROAD and OpenSTA, KLayout's Python module,
Verilator, Python 3 with numpy, and Yosys. Synthesis, layout, simulation and
equivalence tools, their versions and which step each runs are given in
tools/README.rst.
