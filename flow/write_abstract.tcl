# ============================================================================
# write_abstract.tcl  LEF abstract of the routed block
# ============================================================================

read_db $::env(ABSTRACT_DB)

# Every layer in use, M1 to M9 with the grid, is blocked over the whole die,
# so the top meets the block only at its pins and supply straps.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
