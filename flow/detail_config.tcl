# ============================================================================
# detail_config.tcl : detailed routing settings
# ============================================================================

# Kept apart from global routing's settings, so that a change here repeats
# only the detailed routing and ECO stages.
# Signals route on M2 to M7, as in global routing; M1 holds the cells' pins
# and the router reaches them through V1. M8 and M9 carry only the grid.
set detail_layers       {M2 M7}
# At most 64 passes of the detailed router; a run short of time may cap
# them (DETAIL_ITERATIONS, part of the stage's stamp), and its record says so.
set detail_iterations   [expr {[info exists ::env(DETAIL_ITERATIONS)] ? $::env(DETAIL_ITERATIONS) : 64}]
set detail_threads      12

