# ============================================================================
# eco_setup.tcl : setup and slew repair of the routed ECO
# ============================================================================

# Every net has extracted parasitics here, so the resizer sees the new
# logic's long wires and the loads that new cells added to kept nets. The
# base's paths keep 10.4 ps of setup slack, so only paths of the ECO are
# repaired, and with no margin.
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
# Only the nets that the ECO routed may take buffers, and kept cells that
# drive them are held, so that the repair sizes and buffers the ECO's own
# logic and leaves every kept net and kept cell as released. Unheld, the
# resizer buffered 6 SRAM output nets that read no violation and resized a
# kept reset buffer. Holding every kept cell stops the resizer from
# buffering a net with kept loads (RSZ-3006 on a reset leaf), so kept loads
# stay free, and a kept cell that it resizes anyway stops the stage.
set own [dict create]
foreach listing [split $::env(ECO_OWN_CELLS)] {
    foreach line [split [string trim [read [set channel [open $listing]]]] \n] {
        if {[lindex $line 0] in {added changed}} { dict set own [lindex $line 1] 1 }
    }
    close $channel
}
set routed [dict create]
foreach name [split [string trim [read [set channel [open $::env(ECO_ROUTED_NETS)]]]] \n] { dict set routed $name 1 }
close $channel
set held_nets 0
set held_cells 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $routed [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
        incr held_nets
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![dict exists $own [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
            incr held_cells
        }
    }
}
puts "eco_setup: [dict size $routed] routed nets may change, $held_nets other nets and $held_cells kept drivers held"
repair_design
repair_timing -setup -skip_gate_cloning -max_buffer_percent 1
report_slack "eco, setup repaired"
puts "eco_setup: [sta::max_slew_violation_count] pins over the slew limit"

# ---- Hold -------------------------------------------------------------------
# The extracted parasitics are final here, so hold repair takes no margin.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 0 -max_buffer_percent 1
set_dont_use $hold_delay_cells
report_slack "eco, hold repaired"

# ---- Changed cells ----------------------------------------------------------
# eco_repair.py places new and resized cells clear of the kept wires.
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
foreach name $added {
    if {[dict exists $before $name] && ![dict exists $own $name]} {
        error "eco_setup: kept cell $name resized from [dict get $before $name]"
    }
}
