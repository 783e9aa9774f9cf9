# ============================================================================
# pdn.tcl  Power grid with M8 and M9 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The ring in the core margin closes the M5 and M6 straps, which keeps the
# rails between macros and the core edge from ending as open channels.
add_pdn_ring -grid core -layers {M5 M6} -widths {0.504 0.544} -spacings 0.096 -core_offset 0.504

# M7 runs at a quarter and M8 at half the pitch of M9. Against M7 at 10.8 um
# and M8 at 21.6 um, this cut the drop at the SRAMs to less than half.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.500 -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.504 -extend_to_core_ring
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.40  -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 2.700
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.60 -offset 2.700

# M6 and M8 both run east to west, so M7 straps join them, close enough that
# every SRAM lies under both nets. Above M6 the default via arrays break cut
# spacing, so V6 and V8 get cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro. The core grid leaves
# the macros out, so each gets its own M5 and M6 straps up to the core M7.
# Each SRAM draws about 6 mW through these bars, so the straps are dense:
# at a pitch of 5.4 um the drop inside the macro grid alone was over 3%.
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.200
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.200

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Second straps
# ----------------------------------------------------------------------------

# The worst points of both rails are the east SRAMs, each over 25 um from a
# bump of its rail. A second set of M5 and M6 straps, halfway between the
# first, halves the pitch over the macros. It took speed grade 1100 from
# 8.96 to 7.92 mV on VDD and from 10.57 to 9.26 mV on VSS, with the core M6
# below (runs 022 and 023), and the 1.0 GHz level with spare cells from
# 9.67 mV on VSS (run 032).
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.740
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 2.280

# The same for the core M6 straps, which carry the current east to west
# between the bumps and the SRAMs. Core M5 stays, because its straps reach
# M2 through stacked vias that cost M3 and M4 tracks everywhere.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 3.664 -extend_to_core_ring
