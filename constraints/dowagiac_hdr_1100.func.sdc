# ============================================================================
# dowagiac_hdr_1100.func.sdc  Functional mode constraints of speed grade 1100, 1.1 GHz
# ============================================================================

# Units are ps and fF, as in the cell libraries.
#
# Release 1.0's file (dowagiac_hdr.func.sdc) with the period of the grade,
# 909 ps at SS. The uncertainty, derates, port environment and port budgets
# in ps stay, since wires and logic outside the block set the budgets. The
# shift mode keeps dowagiac_hdr.shift.sdc.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan shift is timed in its own mode, so the shift enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge, input stream
set_input_delay  {*}$outside -max 500 [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 500 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# North edge, reset and scan
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in[*]}]

# South edge, output stream
set_input_delay  {*}$outside -max 450 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0   [get_ports m_axis_tready]
set_output_delay {*}$outside -max 450 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$outside -min 0   [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]

# South edge, scan
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# West and east edges, frame sync chain
set_input_delay  {*}$outside -max 350 [get_ports {sync_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {sync_in[*]}]
set_output_delay {*}$outside -max 350 [get_ports {sync_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {sync_out[*]}]
