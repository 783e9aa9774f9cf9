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
`dowagiac_hdr_1100` at 909 ps (1.1 GHz). Release 2.2 adds their ECO 2
levels, `dowagiac_hdr_eco2` and `dowagiac_hdr_1100_eco2`, made metal only
on the routed databases of release 2.1.

![Routed layout](doc/images/routed.png)

The picture shows the routed layout of the 1.0 GHz level of release 2.1
(run 045) without its supply grid: window banks in the north corners, raw
SRAMs facing each other across the pixel path in the south, vector SRAMs in
the south corners, sync pins at mid height on the west and east edges.
doc/images/placed.png shows the cells coloured by unit with the 44 spare
clusters ringed, and doc/images/routed_1100.png and placed_1100.png show
speed grade 1100 (run 046). `make pictures` and `make grade-1100-pictures`
draw them, and runs/045-congestion.png is the 1.0 GHz level's global-route
usage.

## Status

Release 2.2 is ECO 2 on release 2.1: header bit 49, `blend_occluded`,
reserved until now, makes the merge blend the occluded blocks of that frame
like any other block (doc/integration.rst, section 14.1). It is made on
release 2.1's routed databases of both grades as a metal-only change, the
levels `dowagiac_hdr_eco2` and `dowagiac_hdr_1100_eco2`. Every cell of
release 2.1 keeps its place and size, fill and taps included, 22 cells of
the spare clusters are taken into use at each grade, and only metal and via
shapes change. The change is written once as spare-type gates between
registers (eco/eco2/blend_occluded.eco), a generator maps it onto each
grade by structure (eco/eco2/spare_map.py) and the metal-only stage routes
it (eco/README.rst, section 4). Release 2.1's two levels stay as they were
signed off.

Both ECO levels passed 30 checks of their full sign-off with --record
(`dowagiac_hdr_eco2`, run 054, and `dowagiac_hdr_1100_eco2`, run 055, on
the layouts of commit a01032f, DEF digests a313e047 and f791fc21) and
failed only their cell-count goals: the frozen check counts each of the 22
renamed spares as a cell removed and one added, while its `base_layers`
item holds that no cell moved, changed, came or went. The goals were bound
to exactly the 22 renames in 6de0536 and pass (`--only frozen,goals`).
From a clean clone of 1761f96, `make signoff SIGNOFF_ARGS=--release`
(run 056) rebuilt release 2.1's layouts with their digests (377a8800 and
801b8aec) and gave `SIGNOFF PASS dowagiac_hdr: 30 passed`, with every own
check passed and the port-chain rule reported as open. The grade's
sign-off was killed for want of memory, and both ECO chains stopped at a
stamp that a clean build exposed (mended in 35a1a2c). In the same clone,
after 35a1a2c, both ECO levels were signed off at the release bars (run
057): `SIGNOFF PASS dowagiac_hdr_eco2: 32 passed` and `SIGNOFF PASS
dowagiac_hdr_1100_eco2: 32 passed`, each with record 15 of 15, the goals
and the fault caught, and every own check of both ECO levels passed. The clean clone rebuilt the ECO layouts with the digests
above. The port-chain target of release 2.1 stays missed at all four
levels with release 2.1's figures and is listed in signoff/pending, so the
release is signed off except that listed item. No single `make signoff`
has yet passed all four levels from one clone: the grade's base level has
its release run in run 047 on the same layout.

![ECO 2 at 1.0 GHz, spares taken](doc/images/placed_eco2.png)

The picture shows the 1.0 GHz ECO layout (run 054) with the cells by unit
and the 22 spares that the ECO takes ringed in magenta with their
clusters. doc/images/placed_1100_eco2.png shows the grade's (run 055).
`make eco2-pictures` draws both.

### Release 2.2 targets

Each ECO level is judged beside release 2.1's figure of its grade (runs
045 and 046). The ECO figures come from the full sign-off with --record
(runs 054 and 055, commit a01032f) and the own checks run on the same
layouts; the clean-clone release runs are runs 056 and 057.

| Target | Bound | 1.0 GHz, 2.1 (045) | 1.0 GHz, ECO 2 (054) | 1100, 2.1 (046) | 1100, ECO 2 (055) | State |
|---|---|---|---|---|---|---|
| Sign-off at the release bars, clean clone | SIGNOFF PASS | 30 passed (runs 047 and 056) | 32 passed, record 15 of 15 (run 057) | 30 passed (run 047) | 32 passed, record 15 of 15 (run 057) | met |
| Function | patched bench on the patched RTL and both routed netlists, long run | release 2.1's bench | bench 15 of 15, gate simulation 24 of 24, long run on the patched RTL 16,328,607 cycles | release 2.1's bench | bench 15 of 15, gate simulation 24 of 24 | met |
| Throughput, `bench_block_cycles`: the workload's last frame, drain included | at most 448 cycles per block | 439 | 439 | 439 | 439 | met |
| Sustained rate, two engines, frames of equal size in a row | at most 448 cycles per block | 442, 579.2 Mpix/s (run 059) | 442, 579.2 Mpix/s, patched RTL (run 059) | 442, 637.2 Mpix/s (run 059) | 442, 637.2 Mpix/s, patched RTL (run 059) | met |
| Release 2.1's cases | unchanged but `malformed` | — | 12 byte-identical, `malformed` written again and byte-identical | — | the same | met |
| Flag cases | occluded blocks blended with the flag at 1 | — | `blend_frames` 17, `blend_queue` 10, `blend_reset` 6 | — | the same | met |
| Bench faults | flag ignored, next frame's flag, flag inverted each fail | — | 3 of 3 fail (`make eco2-bench-faults`) | — | the same RTL | met |
| Metal only: frozen ports, pins, pin order, outline, base layers, clock tree | unchanged, renamed spare flops listed | — | 7 of 7, 8 clock sinks excepted | — | 7 of 7, 8 clock sinks excepted | met |
| Cells moved and resized | 0 | — | 0 and 0 | — | 0 and 0 | met |
| Cells added and removed | the renamed spares alone | — | 22 and 22, all renames (base layers equal) | — | 22 and 22, all renames | met |
| Mask list | no base layer | — | M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 | — | the same 12 layers | met |
| Equivalence, routed netlist against the patched RTL | proved, no point undecided | — | equiv 6 of 6, rtl 7 of 7 (350 of 38,300 points on random cycles) | — | equiv 6 of 6, rtl 7 of 7 | met |
| Bad netlist, gate taken out | equiv fails | — | fault caught (faults 1 of 1) | — | fault caught | met |
| Setup at SS, TT, FF, func | at least 0 | +40.5, +231.3, +291.2 ps | +40.4, +231.2, +291.2 ps | +38.5, +165.9, +224.5 ps | +38.6, +165.6, +224.5 ps | met |
| Hold at SS, TT, FF | at least 0, at FF at least 6 ps (specification 7.1) | +25.5, +16.5, +8.6 ps | +25.7, +16.5, +8.6 ps | +28.4, +16.1, +9.3 ps | +28.5, +16.1, +9.3 ps | met |
| Setup at SS, shift | at least 0 | +6,539 ps | +6,540 ps | +6,597 ps | +6,597 ps | met |
| Scan | every used spare flop on a chain, shift through every chain, lengths within one flop | 12,484 flops | 12,488 flops on 16 chains of 780 and 781, shift, scan enable window and reset check pass | 12,484 flops | 12,488 flops on 16 chains of 780 and 781, shift, scan enable window and reset check pass | met |
| Router and antenna | no violation, no fault | 0, 0 | 0, 0 | 0, 0 | 0, 0 | met |
| DRC and LVS | no judged marker, clean | 0, clean | 0 (92,170 stock markers, not judged), clean | 0, clean | 0 (90,214 stock markers, not judged), clean | met |
| Static drop, VDD and VSS | at most 8.20 and 9.38 mV | 7.11, 8.02 mV | 7.11, 8.02 mV | 7.82, 8.81 mV | 7.82, 8.81 mV | met |
| Spares | used by type and cluster; reach of those left as a figure | 44 clusters, 704 spares | 22 taken in c05, c24, c25, c29, c35; 682 left, worst reach 46.12 um (OA332) | 44 clusters, 704 spares | 22 taken in c05, c11, c25, c29, c35; 682 left, worst reach 49.79 um (OA332) | recorded |
| LEF and pin order | byte-identical, equal | — | byte-identical, 317 pins equal | — | byte-identical, 317 pins equal | met |
| Liberty against flat timing, no driver, SS, TT, FF | within 10 ps | 1.14, 0.53, 0.49 ps | 1.14, 0.53, 0.49 ps | 0.78, 0.48, 0.50 ps | 0.78, 0.48, 0.50 ps | met |
| Liberty against flat timing, BUFx4 driver | within 3.0 ps | 2.57, 1.66, 1.72 ps | 2.57, 1.66, 1.72 ps | 1.64, 1.22, 1.20 ps | 1.65, 1.22, 1.20 ps | met |
| Hand-off SDC against its source, func and shift | within 2 ps | 0.10, 0.22, 0.17 ps | 0.24, 0.34, 0.36 ps | 0.30, 0.06, 0.06 ps | 0.13, 0.28, 0.05 ps | met |
| Two abutted instances, setup at SS and hold at FF | at least 0 | +374.8, +119.5 ps | +374.8, +119.5 ps | +321.5, +126.8 ps | +321.5, +126.8 ps | met |
| Clock insertion and skew at SS | at most 350 and 80 ps | 285.4, 76.7 ps | 285.2, 76.2 ps | 269.4, 69.7 ps | 269.5, 69.7 ps | met |
| Mutants, default draw | 26 of 30, 14 of 20 | 27, 19 | 27, 19 | 27, 19 | 27, 19 | met |
| Coverage, lines and branches | 90% | 98.8%, 97.5% | 98.8%, 97.5% | the same | 98.8%, 97.5% | met |
| Power at TT, total | recorded | 70.979 mW | 70.980 mW | 77.733 mW | 77.734 mW | recorded |
| Port chains | release 2.1's figures | 10 ports over, worst 66.7 um | 10 ports over, the same ports | 5 ports over, worst 48.7 um | 5 ports over, the same ports | **missed**, listed |

The spares taken at each grade are given in the following table (eco/eco2/spares_1000.txt and spares_1100.txt).

| Cell | 1.0 GHz: cluster (count) | 1100: cluster (count) |
|---|---|---|
| INVx2 | c05 (2), c25 (2), c29 (2) | c05 (2), c11 (2), c35 (2) |
| BUFx2, scan hold | c05 | c05 |
| NOR2x1 | c05, c25, c29, c35 | c05, c11, c29, c35 |
| XOR2x1, AO32x1 | c05 | c05 |
| OA332x1 | c05, c24, c25, c29, c35 | c05, c11, c25, c29, c35 |
| SDFHx1 | c29 (`header_blend`, `queue_blend[0]`), c05 (`queue_blend[1]`, `queue_blend[2]`) | c11 (`header_blend`, `queue_blend[0]`), c05 (`queue_blend[1]`, `queue_blend[2]`) |

### Release 2.1

Release 2.1 takes area and power back in both speed grades, with release
2.0's RTL, function, outline, pins, pin order, supply share and spare
clusters, so it is a drop-in for release 2.0. Synthesis turns register
enables shared by 16 bits or more into clock gates, the scan chains are
ordered by clock leaf once the tree stands, each SRAM is clocked one tree
level early, hold is repaired at 10 ps in place of 15 ps, the tree's
buffers are sized by load, and every cell of a port's chain is placed at
its pin (Dowagiac-HDR Specification, sections 6.1, 6.3, 7.1 and 14). The
levers were chosen from the baseline of release 2.0 (runs/043-baseline.rst)
and judged one by one (runs/044-lever-trials.rst).

Both levels are **signed off**. Their full sign-off with --record passed
(`SIGNOFF PASS dowagiac_hdr: 29 passed`, run 045, and `SIGNOFF PASS
dowagiac_hdr_1100: 29 passed`, run 046) on the layouts of commit 81fc384
(DEF digests 377a8800 and 801b8aec), and the records and views are
committed in 9a051a5. From a clean clone of 9a051a5, `make signoff
SIGNOFF_ARGS=--release` gave `SIGNOFF PASS dowagiac_hdr: 30 passed` and
`SIGNOFF PASS dowagiac_hdr_1100: 30 passed`, with the same DEF digests,
record 15 of 15 at each level and the committed views equal to the build,
in 88 minutes 17 seconds (run 047). Every area and power target is met.
The port-chain target is missed at both levels (10 and 5 ports over the
rule), so that run's `make signoff` ended with status 1 on this one own
check; it is listed under open items. Release 2.0 (runs 033 and 032,
rebuilt in run 043) stands beside each figure.

### Release 2.1 targets

Each target is judged against release 2.0's figure of the same grade from
the baseline run 043 (runs/043-classes-*.json), by the class report
(`make cell-classes`) and the port-chain rule (`make port-chains`).

| Target | Bound | 1.0 GHz, 2.0 (043) | 1.0 GHz, 2.1 (045) | 1100, 2.0 (043) | 1100, 2.1 (046) | State |
|---|---|---|---|---|---|---|
| Hold buffers | at most half of 2.0's | 6,246 | 1,790 (-71.3%) | 6,037 | 1,784 (-70.4%) | met |
| Standard cells without spares | 5% fewer | 61,587 | 45,180 (-26.6%) | 60,674 | 46,333 (-23.6%) | met |
| Standard-cell area without spares | 3% less | 9,475.3 um2 | 8,137.2 um2 (-14.1%) | 9,471.1 um2 | 8,171.6 um2 (-13.7%) | met |
| Power at TT without the SRAMs, workload | 6% lower | 28.463 mW | 20.330 mW (-28.6%) | 31.303 mW | 22.146 mW (-29.3%) | met |
| SRAM power at TT | not higher | 50.666 mW | 50.649 mW | 55.609 mW | 55.587 mW | met |
| Port chains, routed path from pin to register | at most Manhattan plus 20 um, clk and scan_en left out | 19 ports over | 10 ports over, worst 66.7 um (`s_axis_tvalid`) | 18 ports over | 5 ports over, worst 48.7 um (`m_axis_tready`) | **missed** |
| Liberty against flat timing, BUFx4 driver, SS, TT, FF | within 3.0 ps | 5.33, 4.91, 3.46 ps | 2.57, 1.66, 1.72 ps | 1.95, 1.46, 1.45 ps | 1.64, 1.22, 1.20 ps | met |
| Hold at FF | at least 6 ps (specification 7.1) | +13.0 ps | +8.6 ps | +9.9 ps | +9.3 ps | met |

### Every other figure

| Figure | Limit | 1.0 GHz, 2.0 (033) | 1.0 GHz, 2.1 (045) | 1100, 2.0 (032) | 1100, 2.1 (046) | State |
|---|---|---|---|---|---|---|
| Sign-off with --record | SIGNOFF PASS | 29 passed | 29 passed | 28 passed, 30 at release | 29 passed | met |
| Clean-clone `make signoff SIGNOFF_ARGS=--release` | SIGNOFF PASS for both | 30 passed (run 036) | 30 passed, record 15 of 15 (run 047) | 30 passed (run 036) | 30 passed, record 15 of 15 (run 047) | met |
| Views equal to the build | byte-identical | rebuilt 7 of 7 | rebuilt 7 of 7 (run 047) | rebuilt 7 of 7 | rebuilt 7 of 7 (run 047) | met |
| Function | release 2.0's, bit-exact | bench, gate simulation 24 of 24, long run 16,328,607 cycles | the same, RTL unchanged | the same | the same | met |
| Setup at SS, TT, FF, func | at least 0 | +37.6, +191.0, +269.1 ps | +40.5, +231.3, +291.2 ps | +32.5, +155.9, +216.3 ps | +38.5, +165.9, +224.5 ps | met |
| Hold at SS, TT, FF | at least 0 | +30.0, +19.8, +13.0 ps | +25.5, +16.5, +8.6 ps | +30.3, +20.2, +9.9 ps | +28.4, +16.1, +9.3 ps | met |
| Setup at SS, shift, 100 MHz | at least 0 | +6,499 ps | +6,539 ps | +6,595 ps | +6,597 ps | met |
| Clock insertion and skew at SS, SRAM and spare clock pins included | at most 350 and 80 ps | 268.9, 25.9 ps | 285.4, 76.7 ps | 263.9, 17.5 ps | 269.4, 69.7 ps | met |
| Static drop, VDD and VSS | at most 8.20 mV (own check) and 9.38 mV (goal) | 7.22, 8.43 mV | 7.11, 8.02 mV | 7.93, 9.27 mV | 7.82, 8.81 mV | met |
| Vt mix, RVT, LVT, SLVT | SLVT at most 32% | 68.0, 29.9, 2.2% | 58.3, 38.1, 3.7% | 67.8, 29.3, 2.9% | 56.8, 37.1, 6.1% | met |
| Utilization of the core | at most 70% | 60.1% | 55.3% | 60.1% | 55.4% | recorded |
| Standard cells with spares | recorded | 62,291 | 45,884 | 61,378 | 47,037 | recorded |
| Outline, LEF, pin order | equal to release 1.0's (views/slot) | byte-identical, 317 pins equal | the same | the same | the same | met |
| Spare clusters and reach | 44 clusters, every type within 30 um | worst 26.81 um | worst 27.54 um (AO32) | worst 27.51 um | worst 27.35 um (AOI22) | met |
| Liberty against flat timing, no driver | within 10 ps | 1.22, 0.59, 0.51 ps | 1.14, 0.53, 0.49 ps | 0.85, 0.56, 0.57 ps | 0.78, 0.48, 0.50 ps | met |
| Hand-off SDC against its source, func and shift | within 2 ps | 0.21, 0.33, 0.13 ps | 0.10, 0.22, 0.17 ps | 0.25, 0.91, 0.14 ps | 0.30, 0.06, 0.06 ps | met |
| Two abutted instances, setup at SS and hold at FF | at least 0 | +283.7, +125.8 ps | +374.8, +119.5 ps | +313.8, +119.4 ps | +321.5, +126.8 ps | met |
| Mutants, default draw | 26 of 30, 14 of 20 | 27, 19 | 27, 19 | 27, 19 | 27, 19 | met |
| Mutants, seeds 2 and 3 | 26 of 30, 14 of 20 each | 26 and 19 each (run 037) | 26 and 19 each (run 049, `make mutant-draws`) | same bench | same bench | met |
| Coverage, lines and branches | 90% | 98.8%, 97.5% | 98.8%, 97.5% | the same | the same | met |
| DRC, judged rules, and LVS | no marker, clean | 0, clean | 0 (92,165 stock markers, not judged), clean | 0, clean | 0 (90,190 stock markers, not judged), clean | met |

### Cells and power by class

The class report sorts every standard cell of a layout into one class,
with its area and its share of sign-off's per-instance power at TT with
the workload. Its families are given in the following table (cells, area
in um2, power in mW; runs 043, 045 and 046).

| Family | 1.0 GHz, 2.0 | 1.0 GHz, 2.1 | 1100, 2.0 | 1100, 2.1 |
|---|---|---|---|---|
| Flops | 12,443, 4,537, 16.661 | 12,443, 4,536, 10.364 | 12,443, 4,536, 18.478 | 12,443, 4,536, 11.023 |
| Logic | 38,294, 4,038, 4.194 | 25,877, 2,869, 3.371 | 37,599, 4,025, 4.356 | 27,334, 2,923, 4.060 |
| Clock tree | 343, 80.0, 5.979 | 1,046, 132.6, 4.831 | 371, 86.5, 6.758 | 1,018, 135.0, 5.171 |
| Clock gates | 3, 0.8, 0.005 | 629, 165.1, 0.516 | 3, 0.8, 0.005 | 629, 165.1, 0.604 |
| Hold buffers (scan, SRAM, register, port) | 6,246 (3,979, 2,041, 226, 0) | 1,790 (632, 690, 421, 47) | 6,037 (3,998, 1,782, 257, 0) | 1,784 (785, 588, 399, 12) |
| Repair, scan enable tree | 771, 61.3, 0.000 | 472, 55.1, 0.000 | 789, 70.1, 0.000 | 700, 69.4, 0.000 |
| Repair, setup and design rules | 3,153, 213.2, 0.817 | 2,584, 193.7, 0.734 | 3,101, 224.1, 0.923 | 2,097, 162.0, 0.745 |
| Port and sync | 334, 37.9, 0.203 | 339, 37.7, 0.222 | 331, 37.4, 0.217 | 328, 36.9, 0.215 |
| Hold buffers after the tree, at global routing | 4,858, 1,388 | 1,272, 518 | 4,751, 1,286 | 1,249, 535 |

Sign-off's power groups at TT are given in the following table (mW).

| Group | 1.0 GHz, 2.0 | 1.0 GHz, 2.1 | 1100, 2.0 | 1100, 2.1 |
|---|---|---|---|---|
| Clock | 5.984 | 5.346 | 6.763 | 5.775 |
| Sequential | 16.862 | 10.576 | 18.698 | 11.237 |
| Combinational | 5.617 | 4.408 | 5.842 | 5.134 |
| Macro (SRAMs) | 50.666 | 50.649 | 55.609 | 55.587 |
| Total | 79.128 | 70.979 | 86.912 | 77.733 |
| Workload energy | 3,673.9 nJ in 46,430 ns | 3,295.6 nJ | 3,672.1 nJ in 42,251 ns | 3,284.3 nJ |

Of the levers tried, the kit's hold cells (HB1xp67 to HB4xp67), a
downsizing pass after global routing's repair, a tighter tree skew bound
and a length bound on the port chains' nets were dropped, each with its
figure in runs/044-lever-trials.rst. The DRC deck of the kit runs on a
sample of windows, and the IR drop rests on an assumed bump plan and the
SRAM power and timing on typical-only models, so they are estimates.

## Releases

Every release is a commit of main. The following table names them. A
release's sign-off compared the limits and bench of its time with the lock
beside the checkout, so a rebuild of an earlier release is judged in a clone
with no newer lock folder beside it, where the sign-off command reports its
lock check as not applicable (Dowagiac-HDR Design Review, finding B4).
Release 2.0's bench is the one that release 2.1 locks, and a clone of
ddd2da0 beside release 2.1's lock passed the sign-off command's lock check
(3 of 3 items). Release 2.2 locks the two limits files alone, and its
frozen design keeps release 2.1's sources, so its `make signoff` rebuilds
release 2.1's two layouts with their DEF digests (377a8800 and 801b8aec)
before the ECO levels. Rerunning earlier releases is not part of release
2.2.

| Release | Commit | Levels | What it is | Rebuild |
|---|---|---|---|---|
| 1.0 | 754f9dd | `dowagiac_hdr` | the block at 1.0 GHz | `git clone REPO r10 && cd r10 && git checkout 754f9dd && make signoff SIGNOFF_ARGS=--release` |
| 1.1 | 8c09d45 | `dowagiac_hdr`, `dowagiac_hdr_eco1` | ECO 1, the black level, on release 1.0's routed database | the same with 8c09d45 |
| 1.2 | 9ed2abc | the two above and `dowagiac_hdr_1100` | speed grade 1100 of release 1.1 at 909 ps | the same with 9ed2abc |
| 2.0 | ddd2da0, documents in the commits after it | `dowagiac_hdr`, `dowagiac_hdr_1100` | black level in the RTL, demux fix, hardened bench, spare cells, both grades from one RTL | the same with ddd2da0 |
| 2.1 | 9a051a5 (layouts of 81fc384), documents in the commits after it | `dowagiac_hdr`, `dowagiac_hdr_1100` | area and power recovery: clock gates, chain order, early SRAM clock, 10 ps hold margin, sized tree, port chains at their pins | the same with 9a051a5 |
| 2.2 | 35a1a2c (ECO layouts of a01032f), documents in the commits after it | the two above, `dowagiac_hdr_eco2`, `dowagiac_hdr_1100_eco2` | ECO 2: header bit 49 `blend_occluded`, metal only with spares on release 2.1's databases of both grades | `make signoff SIGNOFF_ARGS=--release` |

Cloned beside a newer lock, releases 1.0 and 1.1 fail their lock check,
because they lack the limits file of speed grade 1100. The release runs of
the earlier releases are runs 015 (1.0), 020 (1.1), 027 (1.2) and 036
(2.0), and of 2.1 run 047.

## Open items

- The port-chain target is missed at all four levels: 10 ports at 1.0 GHz
  and 5 in the grade run more than 20 um over Manhattan from pin to
  register (runs 045 and 046; the ECO levels move no cell and read the
  same, runs 054 and 055). Most are `sync_out` nets that the router takes
  around the raw SRAMs between the west edge's sync registers and the east
  edge's pins; the rest pass through gates that other logic shares (the
  demultiplexer's input selects, and a clock gate's enable cone behind
  `m_axis_tready`). Three attempts were made (run 044): every cell of a
  port's own chain placed at its pin (kept: 19 to 10 and 18 to 5 ports
  over), a length bound on the chain nets at global routing (dropped: 9 and
  3 ports over with one router violation left), and the chain nets held to
  M5 to M7 over the SRAMs (dropped: 16 ports over at 1.0 GHz). The miss is
  listed in signoff/pending under `port-chains`, so `make signoff` reports
  it as open; the BUFx4-driven model difference that the target serves is
  within its 3.0 ps at every level.
- No single `make signoff SIGNOFF_ARGS=--release` has passed all four
  levels from one clean clone. Run 056 passed the 1.0 GHz level, lost the
  grade's sign-off to the memory limit beside another job, and stopped both
  ECO chains at a stamp mended in 35a1a2c; run 057 then signed off both ECO
  levels in that clone. The grade's base level rests on run 047, on the same
  layout (801b8aec). A whole run of commit 35a1a2c or later is still to
  be made, with nothing else on the machine.
- The SRAM clock level uses most of the skew limit: the own clock check
  reads 76.7 ps at 1.0 GHz and 69.7 ps in the grade at SS against 80 ps,
  with the SRAMs clocked 44.1 and 39.4 ps before the earliest flop. Release
  2.0 read 25.9 and 17.5 ps. A top that balances its own registers to the
  block's mean arrival is not affected, but any later tree change has
  3.3 ps of room at 1.0 GHz.
- Hold at FF is +8.6 ps at 1.0 GHz and +9.3 ps in the grade, 2.6 and 3.3 ps
  above the 6 ps budget for a top (release 2.0: +13.0 and +9.9 ps). The
  10 ps margin covers nine short endpoints in ten of release 2.0's
  measured estimate error; the SRAM data nets of the 1.0 GHz level keep
  their layout-only early derate for the rest.
- The mutant draws of seeds 2 and 3 reach exactly 26 of 30 (run 049, as
  run 037), with no margin. Every survivor that no short test reaches is
  listed in tb/README.rst, section 7.
- Setup of speed grade 1100 at SS stands 23.9 ps below release 1.2's
  (+38.5 against +62.4 ps; release 2.0 stood 29.9 ps below). The trace on
  the rebuilt release 1.2 (runs/045-signoff.rst, section 5) puts the loss
  in the cells of the data paths, at about equal depth (one cell more at
  the median) and equal wire delay, and not in the clock. No single change
  between the releases was isolated.
- ECO 2 took seven spare types out of the clusters around the merge, so
  the spares left are up to 46.1 um (1.0 GHz) and 49.8 um (1100) from a
  standard cell there, against 30 um for the clusters as built. A later
  metal-only change near the merge must reach farther or use other types.
- ECO 2's edit-list generator resolves a load enable only at a clock gate.
  Synthesis merges hold multiplexers into and-or cells, so a register
  without a clock gate stops the generator (`make eco2-map-bad`) instead
  of giving a select.
- The Makefile's equivalence recipe, which proves every placed
  netlist, paired none of 7,876 registers of ECO 2's routed netlist and
  gave no answer (run 051). The ECO levels rest on sign-off's equiv and rtl
  checks; rtl leaves 350 of 38,300 points to 20,000 random cycles at each
  ECO level, as at the base levels.
- The flags' reset is always followed by a header that writes them before
  they are read, so a mutant that drops the reset of `header_blend` or
  `queue_blend` would survive the patched bench. The default draw did not
  pick one.
- The long run and its bad input run on the patched RTL; the routed ECO
  netlists run the patched bench's twelve runs in sign-off's gate
  simulation.
- The first ECO 2 layouts took the reset with the wrong polarity, and
  sign-off's equivalence found it (run 053, runs/054-eco2-signoff.rst).
  No own check of the layout looks at the flags' function, and that run
  was stopped before its gate simulation, so whether the flag cases catch
  such a netlist was not seen.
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
  whole-design induction did not finish in 30 minutes and is not run. The
  clock gates of release 2.1 come from synthesis, so the RTL proof does not
  see them; the equivalence check of every placed netlist against the RTL
  does, with the synthesis hints.
- With the kit's own Liberty, whose clock-gate arcs carry a condition, the
  hand-off shift SDC times no port, because its reference register sits
  behind a clock gate. The shift comparison uses sign-off's copy of the
  libraries, which drops the condition (flow/views.mk).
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
spare-targets-bad`), the class report's bad input on the placed DEF
(`cell-classes-bad`), the equivalence proof of the placed netlist against
the RTL and the early sign-off of the placed design. At 1.0 GHz it also
builds ECO 2's patched sources and runs the patched bench on the patched
RTL with its three faults (`make eco2-src eco2-bench eco2-bench-faults`),
and the edit-list generator on the placed layout with its stop on a
register without a clock gate (`make eco2-map-placed eco2-map-bad`). The proof runs beside its
bad inputs, and the two levels' early sign-offs run side by side. From a
clean clone it took 19 min 50 s beside two sign-offs (run 052, with ECO 2's
steps; 14 min 46 s without them in run 050).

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
(`make slot-checks`); the spare checks (`make spare-checks`); the class
report against release 2.0's figures (`make cell-classes`, which fails if a
target is missed or a cell has no class) and the port-chain rule (`make
port-chains`). Each own check also runs on a bad input that must fail. A
failed own check whose target is listed in signoff/pending is reported as
open, and a listed one that passes fails. The 1.0 GHz level and then its
ECO 2 level (`make eco2-signoff`) run beside speed grade 1100 and then its
ECO 2 level (`make grade-1100-signoff`), two whole sign-offs at a time, so
nothing else should run beside them (run 056 lost a sign-off to the memory
limit with a third job). Each ECO level builds the patched
sources (`make eco2-src`), maps the change onto its base's routed database
and routes it metal only (`make eco2-final`), and runs release 2.1's own
checks on its files, views included, then the LEF, pin-order and
edit-list comparisons, the mask list and their bad inputs (`make
eco2-checks`, eco/README.rst, section 4.6). Add
`SIGNOFF_ARGS=--release` for the release bars. Any flow, check or view
target runs for the grade as `make grade-1100-TARGET`.

Outside CI: `make mutant-draws` runs the mutant draws of seeds 2 and 3
(about 16 minutes), `make eco-dry-run-grades` hooks one register up beside
a spare cluster on each grade's routed database with the hook-up's bad
inputs, `make eco2-pictures` draws both ECO 2 layouts with the spares taken,
`make placed-paths` and `make worst-paths` list the worst paths by class
after placement and after sign-off, `make port-nets` lists the longest
routed port nets with their cells, `make hold-needs` gives what every
hold-buffered endpoint needs by class at FF with the estimate's error
against extraction, `make cell-classes-figures` writes a layout's class
figures without targets (as for runs/043-classes-*.json),
scripts/reports/compare_paths.py sets the worst setup endpoints of two
layouts side by side, and `make pictures` draws the layout.

`make views` writes into build/views and build/1100/views the GDS, the LEF
abstract, the Liberty models at SS, TT and FF, the routed netlist, one SPEF
for all three corners (the kit has one set of extraction rules), the
hand-off SDC of each mode and the pin-order file. The text views are
committed in views/ and views/1100/, and those of the ECO 2 levels in
views/eco2/ and views/1100_eco2/; sign-off holds them equal to the build.
doc/integration.rst is the datasheet for chip integration, and
eco/README.rst describes the block's functional and metal-only ECOs.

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
| signoff/ | sign-off configurations of both levels and their ECO 2 levels, the locked limits of both levels, and the pending list |
| views/ | committed text views for integration (speed grade 1100's in views/1100/, the ECO 2 levels' in views/eco2/ and views/1100_eco2/, release 1.0's LEF and pin order in views/slot/) |
| eco/ | cone copy, scripted ECO stage, clock and scan hook-up with the spare rule, ECO dry run, metal-only stage, and ECO 2 (eco2/: source patch, spare-gate description, generator, edit lists) |
| runs/ | run table, sign-off records and run records |
| tools/ | tool commands, synthesis script and tool versions |

## Tools

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, OpenROAD and OpenSTA, KLayout's Python module,
Verilator, Yosys, Python 3 with numpy, and docutils for the documents.
Synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are given in tools/README.rst.
