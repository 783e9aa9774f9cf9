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

The picture shows the routed layout of run 010 without its supply grid:
window banks in the north corners, raw SRAMs facing each other across the
pixel path in the south, vector SRAMs in the south corners, sync pins at mid
height on the west and east edges (doc/images/placed.png shows the placement).
`make pictures` draws both with flow/picture.tcl.

## Status

The block is **signed off** at commit 47e8898: `make signoff` from a clean
clone rebuilt it from synthesis to GDS, the sign-off command ended in
`SIGNOFF PASS dowagiac_hdr: 28 passed` (its record check writing
runs/signoff.csv under `--record`), and every own script and model check
passed (run 010). The
RTL is frozen at commit 6c5bbd6 (rtl/ has not changed since), and the outline
is fixed at 197.64 x 148.23 um (29,296 um2). From RTL freeze on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message. `make views` builds the hand-off views: GDS, LEF abstract,
Liberty models at SS, TT and FF, routed netlist, SDC of each mode and the
pin-order file; the SPEF of each corner comes from the sign-off run.

The targets against measured results are given in the following table. Each
figure names the run in runs/ and its commit.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles per block | at most 448 | 439 | 010, 47e8898 | met |
| Setup at SS, func, 1.0 GHz, extracted, 5% OCV | slack at least 0 | +44.0 ps | 010, 47e8898 | met |
| Setup at SS, shift, 100 MHz | slack at least 0 | +6,556 ps | 010, 47e8898 | met |
| Hold at SS, TT, FF (func and shift) | slack at least 0 | +33.2, +19.1, +11.9 ps | 010, 47e8898 | met |
| Clock insertion delay at SS | at most 350 ps | 243.3 ps | own clock check, 010, 47e8898 | met |
| Clock skew at SS, SRAM pins included | at most 80 ps | 24.2 ps | own clock check, 010, 47e8898 | met |
| SLVT share of cells | at most 32% | 2.9% | own Vt check, 010, 47e8898 | met |
| Static IR drop per rail | at most 3% | 1.17% VDD, 1.34% VSS | 010, 47e8898 | met |
| DRC, LVS | clean | 0, 0 | 010, 47e8898 | met |
| Liberty models against flat timing, no driver | within 10 ps | 0.51, 0.38, 0.34 ps at SS, TT, FF | 010, 47e8898 | met |
| Liberty models against flat timing, BUFx4 driver | within 10 ps | 8.30 ps at SS | 010, 47e8898 | met |
| Starting utilization | 56% | 56.0% at the floorplan, 59.6% routed | 003, 010 | met |
| Placed cells | about 50,000 | 54,514 placed, 60,887 routed | 003, 010 | met |
| Power at TT, workload | none | 78.6 mW, 50.7 mW in SRAMs | 010, 47e8898 | recorded |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 010, 47e8898 | met |
| Coverage, lines and branches | 90% | 98.6%, 97.2% | 010, 47e8898 | met |
| Equivalence, routed netlist to RTL | proved | proved | 010, 47e8898 | met |

The block is a single level, so flat timing across a hierarchy does not
apply. The IR drop rests on an assumed bump plan (specification, section 9),
and the SRAM power on typical-only models, so both are estimates.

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
`place`, `cts`, `grt`, `route`, `final`) and runs the full sign-off and the
own scripts (`make own-checks`: scan shift through every chain, the four-state
reset check, the SLVT share, clock insertion and skew at every corner, and
utilization; `make own-bad` shows each failing on a bad input). It takes
about 35 minutes. `python3 model/make_cases.py` regenerates the bench cases
from the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, unit benches, simulation models of the macros |
| model/ | bit-exact reference model and case generator |
| tests/cases/ | bench cases written by the model, and a bad flow setting |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | flow settings and layout hooks |
| scripts/ | flow utilities, own sign-off scripts, the floorplan target check |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, Verilator and Python 3. Synthesis, layout, simulation
and equivalence tools, their versions and which step each runs are given in
tools/README.rst.
