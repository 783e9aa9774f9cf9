# ============================================================================
# pdn_1100.tcl  Power grid of speed grade 1100
# ============================================================================

# Release 1.0's grid, with denser M5 and M6 straps where the grade's drop
# gathers. The M8 and M9 straps, whose M9 straps are the supply pins, stay.

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The worst points of both rails are the east SRAMs, each over 25 um from a
# bump of its rail, and each SRAM draws 10% more at 909 ps. A second set of
# M5 and M6 straps, halfway between release 1.0's, halves the pitch over the
# macros and took the drop there from 8.96 to 7.92 mV on VDD and from 10.57
# to 9.26 mV on VSS, with the core M6 below (runs 022 and 023).
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 1.740
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 2.280

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The same for the core M6 straps, which carry the current east to west
# between the bumps and the SRAMs. Core M5 stays, because its straps reach
# M2 through stacked vias that cost M3 and M4 tracks everywhere.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 3.664 -extend_to_core_ring
