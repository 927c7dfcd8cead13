# ============================================================================
# eco_setup.tcl : setup and slew repair of the routed ECO
# ============================================================================

# Every net has extracted parasitics here, so the resizer sees the new
# logic's long wires. The base's paths keep 10.4 ps of setup slack, so only
# paths of the ECO are repaired, and with no margin.
source flow/corners.tcl
source flow/backend_config.tcl
source flow/route_config.tcl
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
report_slack "eco, routed"
puts "eco_setup: [sta::max_slew_violation_count] pins over the slew limit"

# ---- Setup and slew ---------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_design
repair_timing -setup -skip_gate_cloning -max_buffer_percent 1
report_slack "eco, setup repaired"
puts "eco_setup: [sta::max_slew_violation_count] pins over the slew limit"

# ---- Changed cells ----------------------------------------------------------
# eco_repair.py places new and resized cells clear of the kept wires.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend added $name
    }
}
