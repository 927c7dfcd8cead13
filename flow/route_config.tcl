# ============================================================================
# route_config.tcl : global routing settings
# ============================================================================

# Kept apart from the clock tree's settings, so that a change here repeats
# only the routing stages.
set route_adjustment    0.25
