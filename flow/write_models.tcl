# ============================================================================
# write_models.tcl  Liberty model of the block at one corner
# ============================================================================

foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}
read_db $::env(MODEL_DB)

# Port budgets follow the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(MODEL_SPEF)
report_parasitic_annotation

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each corner is written in a session of its own, because with several
# corners loaded the fast model gets the slow clock-to-output.
write_timing_model -library_name $::env(MODEL_CELL)_$::env(MODEL_CORNER) \
  -cell_name $::env(MODEL_CELL) $::env(MODEL_OUT)
