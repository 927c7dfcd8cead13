# ============================================================================
# detail_config.tcl : detailed routing settings
# ============================================================================

# Kept apart from global routing's settings, so that a change here repeats
# only the detailed routing and ECO stages.
# Signals route on M2 to M7, as in global routing; M1 holds the cells' pins
# and the router reaches them through V1. M8 and M9 carry only the grid.
set detail_layers       {M2 M7}
# The router ends after pass 64 at the latest. Passes count from 0 and the
# last named one runs too, so DETAIL_ITERATIONS=2 gives three passes. A run
# short of time may end sooner (DETAIL_ITERATIONS is part of the stage's
# stamp), and its record says so.
set detail_iterations   [expr {[info exists ::env(DETAIL_ITERATIONS)] ? $::env(DETAIL_ITERATIONS) : 64}]
set detail_threads      12

