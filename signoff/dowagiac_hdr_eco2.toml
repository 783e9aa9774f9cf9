# ============================================================================
# dowagiac_hdr_eco2.toml  Sign-off of ECO 2 on the 1.0 GHz level
# ============================================================================

# Release 2.1's limits of the grade hold unchanged. The design is the
# patched copy that make eco2-src writes, and the layout is the metal-only
# change on release 2.1's routed database of the grade. Modes, macros,
# power sources and scan follow the base level's configuration.
include = "signoff/dowagiac_hdr.limits.toml"
name    = "dowagiac_hdr_eco2"
design  = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/dowagiac_hdr.synth.v"
def   = "build/flow/eco2/final/dowagiac_hdr.def"
gds   = "build/flow/eco2/final/dowagiac_hdr.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dowagiac_hdr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dowagiac_hdr.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------

# The supply comes in through bumps of 16 um over the M9 straps. There are
# four rows of bumps, 34 um apart, with the outer rows over the SRAM rows.
# Along a row a bump stands on every pair of straps (21.6 um apart), the
# bumps take VDD and VSS in turn, and the next row starts with the other
# rail, so each rail has a bump every 43.2 um along a row. Each bump feeds
# its strap at five points across its width.
[power]
sources.VDD = [
    ["M9",   8.06,  15.70], ["M9",   8.06,  19.30], ["M9",   8.06,  22.90], ["M9",   8.06,  26.50], ["M9",   8.06,  30.10],
    ["M9",  51.26,  15.70], ["M9",  51.26,  19.30], ["M9",  51.26,  22.90], ["M9",  51.26,  26.50], ["M9",  51.26,  30.10],
    ["M9",  94.46,  15.70], ["M9",  94.46,  19.30], ["M9",  94.46,  22.90], ["M9",  94.46,  26.50], ["M9",  94.46,  30.10],
    ["M9", 137.66,  15.70], ["M9", 137.66,  19.30], ["M9", 137.66,  22.90], ["M9", 137.66,  26.50], ["M9", 137.66,  30.10],
    ["M9", 180.86,  15.70], ["M9", 180.86,  19.30], ["M9", 180.86,  22.90], ["M9", 180.86,  26.50], ["M9", 180.86,  30.10],
    ["M9",  29.66,  49.80], ["M9",  29.66,  53.40], ["M9",  29.66,  57.00], ["M9",  29.66,  60.60], ["M9",  29.66,  64.20],
    ["M9",  72.86,  49.80], ["M9",  72.86,  53.40], ["M9",  72.86,  57.00], ["M9",  72.86,  60.60], ["M9",  72.86,  64.20],
    ["M9", 116.06,  49.80], ["M9", 116.06,  53.40], ["M9", 116.06,  57.00], ["M9", 116.06,  60.60], ["M9", 116.06,  64.20],
    ["M9", 159.26,  49.80], ["M9", 159.26,  53.40], ["M9", 159.26,  57.00], ["M9", 159.26,  60.60], ["M9", 159.26,  64.20],
    ["M9",   8.06,  83.80], ["M9",   8.06,  87.40], ["M9",   8.06,  91.00], ["M9",   8.06,  94.60], ["M9",   8.06,  98.20],
    ["M9",  51.26,  83.80], ["M9",  51.26,  87.40], ["M9",  51.26,  91.00], ["M9",  51.26,  94.60], ["M9",  51.26,  98.20],
    ["M9",  94.46,  83.80], ["M9",  94.46,  87.40], ["M9",  94.46,  91.00], ["M9",  94.46,  94.60], ["M9",  94.46,  98.20],
    ["M9", 137.66,  83.80], ["M9", 137.66,  87.40], ["M9", 137.66,  91.00], ["M9", 137.66,  94.60], ["M9", 137.66,  98.20],
    ["M9", 180.86,  83.80], ["M9", 180.86,  87.40], ["M9", 180.86,  91.00], ["M9", 180.86,  94.60], ["M9", 180.86,  98.20],
    ["M9",  29.66, 117.80], ["M9",  29.66, 121.40], ["M9",  29.66, 125.00], ["M9",  29.66, 128.60], ["M9",  29.66, 132.20],
    ["M9",  72.86, 117.80], ["M9",  72.86, 121.40], ["M9",  72.86, 125.00], ["M9",  72.86, 128.60], ["M9",  72.86, 132.20],
    ["M9", 116.06, 117.80], ["M9", 116.06, 121.40], ["M9", 116.06, 125.00], ["M9", 116.06, 128.60], ["M9", 116.06, 132.20],
    ["M9", 159.26, 117.80], ["M9", 159.26, 121.40], ["M9", 159.26, 125.00], ["M9", 159.26, 128.60], ["M9", 159.26, 132.20],
]
sources.VSS = [
    ["M9",  26.46,  15.70], ["M9",  26.46,  19.30], ["M9",  26.46,  22.90], ["M9",  26.46,  26.50], ["M9",  26.46,  30.10],
    ["M9",  69.66,  15.70], ["M9",  69.66,  19.30], ["M9",  69.66,  22.90], ["M9",  69.66,  26.50], ["M9",  69.66,  30.10],
    ["M9", 112.86,  15.70], ["M9", 112.86,  19.30], ["M9", 112.86,  22.90], ["M9", 112.86,  26.50], ["M9", 112.86,  30.10],
    ["M9", 156.06,  15.70], ["M9", 156.06,  19.30], ["M9", 156.06,  22.90], ["M9", 156.06,  26.50], ["M9", 156.06,  30.10],
    ["M9",   4.86,  49.80], ["M9",   4.86,  53.40], ["M9",   4.86,  57.00], ["M9",   4.86,  60.60], ["M9",   4.86,  64.20],
    ["M9",  48.06,  49.80], ["M9",  48.06,  53.40], ["M9",  48.06,  57.00], ["M9",  48.06,  60.60], ["M9",  48.06,  64.20],
    ["M9",  91.26,  49.80], ["M9",  91.26,  53.40], ["M9",  91.26,  57.00], ["M9",  91.26,  60.60], ["M9",  91.26,  64.20],
    ["M9", 134.46,  49.80], ["M9", 134.46,  53.40], ["M9", 134.46,  57.00], ["M9", 134.46,  60.60], ["M9", 134.46,  64.20],
    ["M9", 177.66,  49.80], ["M9", 177.66,  53.40], ["M9", 177.66,  57.00], ["M9", 177.66,  60.60], ["M9", 177.66,  64.20],
    ["M9",  26.46,  83.80], ["M9",  26.46,  87.40], ["M9",  26.46,  91.00], ["M9",  26.46,  94.60], ["M9",  26.46,  98.20],
    ["M9",  69.66,  83.80], ["M9",  69.66,  87.40], ["M9",  69.66,  91.00], ["M9",  69.66,  94.60], ["M9",  69.66,  98.20],
    ["M9", 112.86,  83.80], ["M9", 112.86,  87.40], ["M9", 112.86,  91.00], ["M9", 112.86,  94.60], ["M9", 112.86,  98.20],
    ["M9", 156.06,  83.80], ["M9", 156.06,  87.40], ["M9", 156.06,  91.00], ["M9", 156.06,  94.60], ["M9", 156.06,  98.20],
    ["M9",   4.86, 117.80], ["M9",   4.86, 121.40], ["M9",   4.86, 125.00], ["M9",   4.86, 128.60], ["M9",   4.86, 132.20],
    ["M9",  48.06, 117.80], ["M9",  48.06, 121.40], ["M9",  48.06, 125.00], ["M9",  48.06, 128.60], ["M9",  48.06, 132.20],
    ["M9",  91.26, 117.80], ["M9",  91.26, 121.40], ["M9",  91.26, 125.00], ["M9",  91.26, 128.60], ["M9",  91.26, 132.20],
    ["M9", 134.46, 117.80], ["M9", 134.46, 121.40], ["M9", 134.46, 125.00], ["M9", 134.46, 128.60], ["M9", 134.46, 132.20],
    ["M9", 177.66, 117.80], ["M9", 177.66, 121.40], ["M9", 177.66, 125.00], ["M9", 177.66, 128.60], ["M9", 177.66, 132.20],
]

# ----------------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Supply share of the chip
# ----------------------------------------------------------------------------

# Release 1.0's static drop (9.38 mV on VSS, the worse rail) is the block's
# share of the chip's supply. The VDD rail is held to its 8.20 mV by an own
# check of the same run's report.
[[goal]]
figure = "ir_drop_mv"
max = 9.38

# ----------------------------------------------------------------------------
# Frozen from release 2.1
# ----------------------------------------------------------------------------

# A metal-only change keeps every cell of release 2.1 in its place and
# size, fill and taps included. The clock tree keys its sinks by instance
# name, so each spare flop that takes a register's name shows as one sink
# removed and one added on the leaf that it already had. The four spares
# are those of eco/eco2/spares_1000.txt, which the generator wrote.
[frozen]
start  = "build/flow/eco2/start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the spare flops of clusters taken by ECO 2 are renamed to the registers of the patched netlist and stay on their clock leaves"
except = [
    "spare_c29_sdfh_0", "spare_c29_sdfh_1", "spare_c05_sdfh_0", "spare_c05_sdfh_1",
    "u_demux.header_blend*", "u_merge.queue_blend*",
]

# The frozen check counts cells by instance name, so each of the 22 spares
# that the ECO takes, renamed at its place (eco/eco2/spares_1000.txt), is
# one cell removed and one added. base_layers holds that no cell moved, changed or
# came or went, so both counts are bound to exactly the renames.
[[goal]]
figure = "cells_added"
min = 22
max = 22

[[goal]]
figure = "cells_removed"
min = 22
max = 22

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The occlusion gate taken out: u_merge.occluded_1's D back on the flag that
# the edit list's taps name. The equivalence against the patched RTL must
# fail on it.
[[fault]]
name  = "no_occlusion_gate"
build = "python3 eco/eco2/no_gate_fault.py --def build/flow/eco2/final/dowagiac_hdr.def --edits eco/eco2/edits_1000.txt"
fails = "equiv"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes the text views of the ECO into build/flow/eco2/views, and
# the copies that integration reads are committed in views/eco2/.

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr.lef"
built     = "build/flow/eco2/views/dowagiac_hdr.lef"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr_SS.lib"
built     = "build/flow/eco2/views/dowagiac_hdr_SS.lib"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr_TT.lib"
built     = "build/flow/eco2/views/dowagiac_hdr_TT.lib"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr_FF.lib"
built     = "build/flow/eco2/views/dowagiac_hdr_FF.lib"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr.pin_order.txt"
built     = "build/flow/eco2/views/dowagiac_hdr.pin_order.txt"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr.func.sdc"
built     = "build/flow/eco2/views/dowagiac_hdr.func.sdc"

[[rebuilt]]
committed = "views/eco2/dowagiac_hdr.shift.sdc"
built     = "build/flow/eco2/views/dowagiac_hdr.shift.sdc"
