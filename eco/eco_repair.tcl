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
set reports $::env(ECO_REPAIR_REPORT)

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

# ---- Legalization -----------------------------------------------------------
# Only the new buffers move.
set added {}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement -max_displacement {40 10}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# ---- Changed nets -----------------------------------------------------------
set changed [dict create]
foreach line [split [read [set channel [open $::env(ECO_REPAIR_NETS)]]] "\n"] {
    if {[string trim $line] ne ""} { dict set changed [string trim $line] 1 }
}
close $channel
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] 1 }
    }
}
set channel [open $reports.nets w]
foreach name [lsort [dict keys $changed]] {
    puts $channel $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $channel
set channel [open $reports.cells w]
foreach inst $added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
close $channel
puts "eco_repair: [llength $added] hold buffers added, [dict size $changed] nets to route"
write_db $::env(ECO_REPAIR_OUT)
