# ============================================================================
# scan_enable.tcl  Buffer tree for the scan enable
# ============================================================================

# The flow's constraints hold scan_en at 0, and repair leaves a net under case
# analysis with all its loads. The hold is lifted for one more repair, so the
# enable gets a buffer tree for slew and load like any other net.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_enable

set loads [llength [get_pins -of_objects [get_nets -of_objects $scan_enable] -filter "direction == input"]]
puts "Scan enable: port drives $loads pins after repair"
