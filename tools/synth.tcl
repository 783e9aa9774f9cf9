# ============================================================================
# synth.tcl  Synthesis script for gatesyn
# ============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth.tcl: $name is not set"
  }
  return [string trim $::env($name)]
}

set_thread_count [setting SYNTH_THREADS]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first, so flops, tie cells and port buffers are LVT. The SRAM
# views come last because the first library sets the time unit.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Every register of the RTL stays under its own name and polarity, so the
# equivalence check and the scan swap see one flop for each RTL bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates on register enables
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

read_rtl -top [setting DESIGN_TOP] {*}[setting SYNTH_SOURCES]
link_design [setting DESIGN_TOP]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file mkdir [setting SYNTH_STAGES]
synthesize -stages [setting SYNTH_STAGES]

report_results
report_cell_usage

write_netlist -flat [setting SYNTH_NETLIST]
