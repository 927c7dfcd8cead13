# ============================================================================
# eco_repair.tcl : hold repair of the ECO before routing
# ============================================================================

# Unchanged nets keep the base's extracted parasitics. The ECO's new nets
# have none yet, so each takes the wire capacitance of its half-perimeter
# on the platform's signal wire (no resistance), for the slew, capacitance
# and slack readings and for hold repair. The resizer's own slew estimate,
# with wire resistance, inserted 7 buffers into long nets that read no slew
# violation here, so slew waits for the routed parasitics (eco_setup.tcl).
# Hold repair aims at a margin below the base's least hold slack (2.1 ps at
# FF), so that it touches only paths that the ECO made.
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
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# ---- Wire loads of the new nets ---------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set loaded 0
foreach name [split [string trim [read [open $::env(ECO_REPAIR_NETS)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 24 || [$net getWire] ne "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_load [expr {0.173323 * $length}] [get_nets $name]
    incr loaded
}
puts "eco_repair: $loaded new nets loaded by their length"
report_slack "eco, before repair"
puts "eco_repair: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"

# ---- Hold -------------------------------------------------------------------
set eco_hold_margin_ps 2
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 1
set_dont_use $hold_delay_cells
report_slack "eco, hold repaired"

# ---- New and resized cells --------------------------------------------------
# eco_repair.py places them clear of the kept wires.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend added $name
    }
}
set same_footprint {}
foreach name $added {
    if {![dict exists $before $name]} continue
    set inst [$block findInst $name]
    set old [[ord::get_db] findMaster [dict get $before $name]]
    if {[$old getWidth] == [[$inst getMaster] getWidth]} { lappend same_footprint $name }
}
