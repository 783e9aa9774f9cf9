# ============================================================================
# config_1100.mk  Flow settings of speed grade 1100
# ============================================================================

# Release 1.0's settings hold unless a path of the grade gives a reason,
# which stands beside each setting below.

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The tree, repair, routing and final report load the grade's layout
# constraints, which take 909 ps.
export SDC_FILE    = $(ROOT_DIR)/constraints/dowagiac_hdr_1100.func.sdc
export LAYOUT_SDC  = $(ROOT_DIR)/constraints/dowagiac_hdr_1100.layout.sdc
