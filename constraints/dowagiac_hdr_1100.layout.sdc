# ============================================================================
# dowagiac_hdr_1100.layout.sdc  Layout constraints of speed grade 1100
# ============================================================================

# Units are ps and fF, as in the cell libraries.
#
# The grade's functional constraints with scan_en left free, as in release
# 1.0's layout constraints (dowagiac_hdr.layout.sdc, whose reasons hold
# here). The clock tree, repair, routing and final report of the grade load
# this file, so every stage of the grade times 909 ps.

source [file join [file dirname [info script]] dowagiac_hdr_1100.func.sdc]

unset_case_analysis [get_ports scan_en]

# Ten functional cycles are 9.09 ns, inside the 10 ns before the next rising
# edge that tb/scan_enable_check.sv holds scan_en to.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]
