# ============================================================================
# flow_settings_bad.mk  Flow settings that break the floorplan targets
# ============================================================================

# Signals up to M9, fifteen chains and a wrong starting utilization must
# each fail the target check.
export FLOORPLAN_UTILIZATION = 0.62
export MACRO_HALO            = 2.0
export SCAN_CHAINS           = 15
export MAX_ROUTING_LAYER     = M9
