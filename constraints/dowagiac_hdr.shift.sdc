# ============================================================================
# dowagiac_hdr.shift.sdc  Scan shift mode constraints, 100 MHz
# ============================================================================

# Units are ps and fF, as in the cell libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Every flop shifts in this mode, through its scan input and the clock gates' test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Every interface has the same budget here, but each gets its own lines as in
# functional mode. Sign-off traces the ports of one command together and then
# splits them port by port, which made the early check four times slower.

# North edge, input stream, reset and scan
set_input_delay  {*}$outside -max 3000 [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -min 0    [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 3000 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0    [get_ports s_axis_tready]
set_input_delay  {*}$outside -max 3000 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {rst_n scan_en scan_in[*]}]

# South edge, output stream and scan
set_input_delay  {*}$outside -max 3000 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0    [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3000 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$outside -min 0    [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tuser m_axis_tvalid}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# West and east edges, frame sync chain
set_input_delay  {*}$outside -max 3000 [get_ports {sync_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {sync_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {sync_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {sync_out[*]}]
