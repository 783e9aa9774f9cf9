# ============================================================================
# dowagiac_hdr_metal_demo.toml  Sign-off of the metal-only ECO demonstration
# ============================================================================

# The block's limits hold unchanged. The layout is the metal-only ECO that
# make metal-demo writes from a copy of the 1.0 GHz level's routed database.
# Modes, macros, power sources and scan are those of the block.
include = "signoff/dowagiac_hdr.limits.toml"
name    = "dowagiac_hdr_metal_demo"
design  = "design.json"

[files]
synth = "build/flow/synth/dowagiac_hdr.synth.v"
def   = "build/eco/metal/final/dowagiac_hdr.def"
gds   = "build/eco/metal/final/dowagiac_hdr.gds"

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
# Frozen from the start layout
# ----------------------------------------------------------------------------

# A metal-only change keeps every cell in its place, fill included. The two
# inverters of cluster 08 that the ECO takes into use keep their places
# under new names, and logic allows the inverter pair that they form.
[frozen]
start = "build/eco/metal/start/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "logic", "base_layers", "clock_tree"]
