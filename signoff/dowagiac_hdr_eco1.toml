# ============================================================================
# dowagiac_hdr_eco1.toml  Sign-off configuration of ECO 1 (release 1.1)
# ============================================================================

# The block's limits hold unchanged. The design is the patched copy that
# make eco1-src writes, and the layout is the ECO on the routed database of
# release 1.0. Modes, macros, power sources and scan follow release 1.0's
# configuration, which stays as it was signed off.
include = "signoff/dowagiac_hdr.limits.toml"
name    = "dowagiac_hdr_eco1"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/dowagiac_hdr.synth.v"
def   = "build/eco1/final/dowagiac_hdr.def"
gds   = "build/eco1/final/dowagiac_hdr.gds"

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
# Frozen from release 1.0
# ----------------------------------------------------------------------------

# Placement and the clock tree differ from release 1.0 only where the change
# asks for it. The first 56 names are the gates that computed the old next
# state of u_merge.long_1 and u_merge.short_1. The ECO left them without a
# load and removed them (build/eco1/layout/removed.txt lists them with their
# cells). The two patterns are the 98 added registers, which are sinks of
# the ungated clock tree (build/eco1/layout/clock.txt gives each one's leaf).
[frozen]
start  = "build/flow/final/dowagiac_hdr.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 removes the old next-state gates of long_1 and short_1 and adds the black level registers, which join the ungated clock tree"
except = [
    "_058333_", "_058335_", "_058338_", "_058340_", "_058341_", "_058342_",
    "_058344_", "_058345_", "_058346_", "_058347_", "_058348_", "_058350_",
    "_058351_", "_058352_", "_058353_", "_058354_", "_058356_", "_058357_",
    "_058358_", "_058359_", "_058363_", "_058367_", "_058371_", "_058375_",
    "_058412_", "_058413_", "_058414_", "_058415_", "_058416_", "_058417_",
    "_058418_", "_058419_", "_058420_", "_058421_", "_058422_", "_058423_",
    "_058424_", "_058425_", "_058426_", "_058427_", "_058428_", "_058429_",
    "_058430_", "_058431_", "_058432_", "_058433_", "_058434_", "_058435_",
    "_058436_", "_058437_", "_058438_", "_058439_", "_058440_", "_058441_",
    "_058442_", "_058443_",
    "u_demux.params_*", "u_merge.queue_black_*",
]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max = 0

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes the text views of release 1.1 into build/eco1/views,
# and the copies that integration reads are committed in views/eco1/.

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr.lef"
built     = "build/eco1/views/dowagiac_hdr.lef"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr_SS.lib"
built     = "build/eco1/views/dowagiac_hdr_SS.lib"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr_TT.lib"
built     = "build/eco1/views/dowagiac_hdr_TT.lib"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr_FF.lib"
built     = "build/eco1/views/dowagiac_hdr_FF.lib"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr.pin_order.txt"
built     = "build/eco1/views/dowagiac_hdr.pin_order.txt"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr.func.sdc"
built     = "build/eco1/views/dowagiac_hdr.func.sdc"

[[rebuilt]]
committed = "views/eco1/dowagiac_hdr.shift.sdc"
built     = "build/eco1/views/dowagiac_hdr.shift.sdc"
