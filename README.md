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

![Placed layout](doc/images/placed.png)

The picture shows the detailed placement of run 003 (commit 6c5bbd6): window
banks in the north corners, raw SRAMs facing each other across the pixel path
in the south, vector SRAMs in the south corners, sync pins at mid height on the
west and east edges. It is drawn by flow/picture.tcl.

## Status

The block is **not signed off**. The RTL, the model, the testbench, the
constraints and the flow through detailed placement are in place, and
placement meets timing with ideal clocks. The clock tree, routing, GDS and the
full sign-off run are the open work.

The targets against measured results are given in the following table.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, cycles per block | at most 448 | 439 | bench `workload` in run 004, cbc9d9c | met |
| Setup at SS, func, 1.0 GHz | slack at least 0 | +19.4 ps (placed, ideal clocks) | run 003, 6c5bbd6 | open until routed sign-off |
| Hold at FF, both modes | slack at least 0 | not run | | open |
| Clock insertion delay at SS | at most 350 ps | no tree yet | | open |
| Clock skew at SS, SRAM pins included | at most 80 ps | no tree yet | | open |
| SLVT share of cells | at most 32% | 3.3% (placed) | run 003, 6c5bbd6 | open until routed |
| Starting utilization | 56% | 57.0% after detailed placement | run 003, 6c5bbd6 | met |
| Placed cells | about 50,000 | 54,514 at `SAD_ENGINES` = 2 | run 003, 6c5bbd6 | met |
| Static IR drop per rail | at most 3% | not run | | open |
| Liberty models against flat timing | within 10 ps | not built | | open |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | run 004, cbc9d9c | met |
| Coverage, lines and branches | 90% | 98.6%, 97.2% | run 004, cbc9d9c | met |
| Equivalence of the placed netlist | proved | proved | `make equiv`, 6c5bbd6 | met |

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow through
detailed placement with its stage checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections), the
floorplan and scan target check and its bad-input run, the equivalence proof
of the placed netlist against the RTL, and the early sign-off of the placed
design. It takes about seven minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, and
`python3 model/make_cases.py` to regenerate the bench cases from the model.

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
| scripts/ | flow helpers and the floorplan target check |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, Verilator and Python 3. Synthesis, layout, simulation
and equivalence tools, their versions and which step each runs are given in
tools/README.rst.
