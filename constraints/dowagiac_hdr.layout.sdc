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

# ----------------------------------------------------------------------------
# SRAM inputs
# ----------------------------------------------------------------------------

# The estimate of global routing puts up to 30 ps more wire delay on the
# long nets into the SRAM data inputs than extraction finds, so hold repair
# left u_filter.u_vector_backward.u_macro/wd_in[63] at +4.8 ps at FF after
# routing, under the 6 ps that the hold budget keeps (Dowagiac-HDR
# Specification, section 7.1). Repair therefore takes half the early wire
# delay on these nets. Sign-off times the functional constraints, which
# leave this out.
set sram_data_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input"] {
  if {![string match */clk [get_full_name $pin]]} {
    lappend sram_data_pins $pin
  }
}
set_timing_derate -early 0.5 -net_delay [get_nets -of_objects $sram_data_pins]
