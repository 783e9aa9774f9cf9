# ============================================================================
# dowagiac_hdr.layout.sdc  Layout constraints for both modes at once
# ============================================================================

# Units are ps and fF, as in the cell libraries.

source [file join [file dirname [info script]] dowagiac_hdr.func.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Functional mode holds scan_en at 0, which hides every shift path into SI
# and every clock gate's test enable from hold repair. The enable is left
# free here, so repair sees the capture and shift paths together. Sign-off
# still times each mode with its own constraints.
unset_case_analysis [get_ports scan_en]

# The enable switches only in scan shift, whose clock is ten times slower, so
# its paths get the shift period here rather than the functional one. The
# assertion in tb/scan_enable_check.sv holds the rule that this assumes:
# scan_en changes at least 10 ns before the next rising edge of clk.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold  9  -from [get_ports scan_en]
