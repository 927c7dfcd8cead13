# ============================================================================
# eco_repair.tcl : hold repair of the ECO before routing
# ============================================================================

# Unchanged nets keep the base's extracted parasitics. The ECO's new nets
# have none yet, so each takes the wire capacitance of its half-perimeter
# on the platform's signal wire (no resistance), for the slew, capacitance
# and slack readings and for hold repair. The resizer's own slew estimate,
# with wire resistance, inserted 7 buffers into long nets that read no slew
# violation here, so slew waits for the routed parasitics (eco_setup.tcl).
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
# Only the endpoints that the ECO's own cells reach, and the data pins of its
# new flops, are repaired, up to the base's least hold slack in sign-off, so
# that no endpoint of the base gains a buffer. Each round puts one delay cell
# ahead of every such endpoint still short, named as hold repair names its
# buffers so that the hold buffer count takes it.
set eco_hold_margin_ps $::env(ECO_HOLD_MARGIN_PS)
set eco_hold_cell HB1xp67_ASAP7_75t_R
set own_outputs {}
set own_ends {}
foreach line [split [string trim [read [open $::env(ECO_OWN_CELLS)]]] \n] {
    lassign [split $line " "] kind name
    if {$kind ne "added"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco_repair: ECO cell $name is not in the database" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend own_outputs $iterm
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI SE}} {
            lappend own_ends $iterm
        }
    }
}
set queue $own_outputs
set visited [dict create]
while {[llength $queue]} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend own_ends $load
        } else {
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} { lappend queue $output }
            }
        }
    }
}
set cone [lsort -unique $own_ends]
puts "eco_repair: [llength $cone] endpoints in the ECO's cone, hold margin $eco_hold_margin_ps ps"

proc hold_slack {iterm} { get_property [sta::find_pin [$iterm getName]] slack_min }

set hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number >= $hold_index} { set hold_index [expr {$number + 1}] }
}
set eco_hold_buffers 0
for {set round 0} {$round < 8} {incr round} {
    set short [lmap iterm $cone { expr {[hold_slack $iterm] < $eco_hold_margin_ps ? $iterm : [continue]} }]
    if {![llength $short]} break
    foreach iterm $short {
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell $eco_hold_cell -net [[$iterm getNet] getName] \
            -load_pins [sta::find_pin [$iterm getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name hold$hold_index -net_name hold${hold_index}_net
        # insert_buffer appends a number to the names given.
        [[[$iterm getNet] getFirstOutput] getInst] rename hold$hold_index
        incr hold_index
        incr eco_hold_buffers
    }
}
set short [lmap iterm $cone { expr {[hold_slack $iterm] < $eco_hold_margin_ps ? [$iterm getName] : [continue]} }]
if {[llength $short]} { error "eco_repair: [llength $short] endpoints of the cone still short of hold: [lrange $short 0 4]" }
puts "eco_repair: $eco_hold_buffers hold buffers at the cone's endpoints"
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
