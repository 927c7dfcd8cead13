# ============================================================================
# eco_repair.tcl : hold repair of the ECO before routing
# ============================================================================

# Unchanged nets keep the base's extracted parasitics, and the ECO's new
# nets have none yet, which reads their hold slack low. Repair aims at a
# margin below the base's least hold slack (2.1 ps at FF), so that it
# touches only paths that the ECO made.
source flow/corners.tcl
source flow/backend_config.tcl
set ::clock_tree_built 1
set ::scan_en_free 1
read_db $::env(ECO_REPAIR_IN)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
source flow/slack.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_BASE_SPEF) }
report_slack "eco, before repair"

# ---- Hold -------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set eco_hold_margin_ps 2
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 1
set_dont_use $hold_delay_cells
report_slack "eco, hold repaired"

# ---- New buffers ------------------------------------------------------------
# eco_repair.py places them clear of the kept wires.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
