# ============================================================================
# scan_order_dry.tcl : scan links needing hold repair, before and after
# ============================================================================

set stage_input 5_1_clocked.odb
source flow/corners.tcl
source flow/backend_config.tcl
source flow/route_config.tcl
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $tree_layers -]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- Links ------------------------------------------------------------------
# A link is the path into one scan input. Its launch is the flop or port
# found behind any buffers, and it needs hold repair where its slack at the
# worse corner is under global route's margin.
proc link_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return [list port [lindex [$net getBTerms] 0]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list none ""] }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} { return [list flop $inst] }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return [list logic $inst] }
        set net [[$inst findITerm A] getNet]
    }
}

proc count_links {label margin} {
    global block dbu
    set counts [dict create links 0 short 0 same 0 same_short 0 port 0 deficit 0.0 wire 0.0]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} { error "dry run: [$inst getName] has no scan input" }
        lassign [link_source $net] kind source
        lassign [$inst getLocation] x y
        set same 0
        if {$kind eq "flop"} {
            lassign [$source getLocation] source_x source_y
            set same [expr {[[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]}]
        } elseif {$kind eq "port"} {
            set box [[lindex [$source getBPins] 0] getBBox]
            set source_x [$box xMin]
            set source_y [$box yMin]
            dict incr counts port
        } else {
            error "dry run: the scan input of [$inst getName] comes from $kind [expr {$source eq "" ? "" : [$source getName]}]"
        }
        dict incr counts links
        dict incr counts same $same
        dict set counts wire [expr {[dict get $counts wire] + (abs($x - $source_x) + abs($y - $source_y)) / double($dbu)}]
        set slack [get_property [sta::find_pin [$si getName]] slack_min]
        if {$slack < $margin} {
            dict incr counts short
            dict incr counts same_short $same
            dict set counts deficit [expr {[dict get $counts deficit] + $margin - $slack}]
        }
    }
    puts [format "dry run: %-16s %5d links (%5d within a leaf, %2d from ports), wire %8.0f um" $label \
        [dict get $counts links] [dict get $counts same] [dict get $counts port] [dict get $counts wire]]
    puts [format "dry run: %-16s %5d links under %.0f ps of hold slack (%5d within a leaf), %8.0f ps short in all" \
        $label [dict get $counts short] $margin [dict get $counts same_short] [dict get $counts deficit]]
}

# ---- Arrival spread inside leaves -------------------------------------------
set leaf_times [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin [[$inst findITerm CLK] getName]]
    dict lappend leaf_times [[[$inst findITerm CLK] getNet] getName] [get_property $pin arrival_min_rise]
}
set spreads [lsort -real [lmap {name times} $leaf_times { expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]} }]]
puts [format "dry run: %d leaves, FF arrival spread inside a leaf median %.1f ps, 90%% %.1f ps, worst %.1f ps" \
    [llength $spreads] [lindex $spreads [expr {[llength $spreads] / 2}]] \
    [lindex $spreads [expr {[llength $spreads] * 9 / 10}]] [lindex $spreads end]]

count_links "placement order" $grt_hold_margin_ps

# ---- Leaf order -------------------------------------------------------------
set scan_chain_list $out_dir/scan_order_dry.chains
source flow/scan_order.tcl
estimate_parasitics -placement
count_links "leaf order" $grt_hold_margin_ps
