# ============================================================================
# dowagiac_hdr.toml  Sign-off configuration of the block
# ============================================================================

include = "signoff/dowagiac_hdr.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/dowagiac_hdr.synth.v"
def   = "build/flow/final/dowagiac_hdr.def"
gds   = "build/flow/final/dowagiac_hdr.gds"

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
# Scan inserted in the layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
