# ============================================================================
# write_views.tcl  Write the DEF and netlist of a stage
# ============================================================================

read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)
