# ============================================================================
# eco_route.tcl : route of the nets that the ECO changed
# ============================================================================

# The logic stage leaves its changed nets without wires and every other net
# as routed in the base. Global routing then routes only the unwired nets,
# and takes the kept wires out of its resources. The detailed router loads
# the kept wires as they are, routes the nets with guides, and may move a
# kept wire only where it repairs a marker.
source flow/open.tcl
source flow/backend_config.tcl
source flow/route_config.tcl
source flow/detail_config.tcl
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set reports $::env(ECO_ROUTE_REPORT)
set started [clock seconds]

# ---- Nets to route ----------------------------------------------------------
set listed {}
foreach line [split [read [set channel [open $::env(ECO_ROUTE_NETS)]]] "\n"] {
    set name [string trim $line]
    if {$name ne "" && [string index $name 0] ne "#"} { lappend listed $name }
}
close $channel
set changed [dict create]
foreach name $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "eco_route: listed net $name still has a wire" }
    dict set changed $name 1
}

# A pin that the router found no access to in an earlier attempt (DRT-1231,
# on a kept net beside the new cells) stops the whole route. Its net loses
# its wire and is routed with the changed nets, and the nets routed are
# written for the check of moved wires.
if {[info exists ::env(ECO_ROUTE_PINS)] && [file exists $::env(ECO_ROUTE_PINS)]} {
    foreach pin [split [string trim [read [set channel [open $::env(ECO_ROUTE_PINS)]]]] "\n"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_route: no pin $pin" }
        set net [$iterm getNet]
        if {[dict exists $changed [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set changed [$net getName] 1
        puts "eco_route: net [$net getName] of pin $pin routed again"
    }
    close $channel
}
set channel [open $reports.routed w]
puts $channel [join [dict keys $changed] "\n"]
close $channel

# Nets of two or more pins without a wire. The router would route an
# unlisted one silently.
proc unwired_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend found [$net getName] }
    }
    return $found
}
set unwired {}
foreach name [unwired_nets] {
    if {![dict exists $changed $name]} { lappend unwired $name }
}
if {[llength $unwired]} { error "eco_route: [llength $unwired] unlisted nets have no wire, such as [lindex $unwired 0]" }

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $tree_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_report_file $reports.congestion

set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $changed [$net getName]]} {
        $net clearGuides
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "eco_route: changed net [$net getName] has no guide"
    }
    incr guides [llength [$net getGuides]]
}
puts "eco_route: $guides guides on [dict size $changed] changed nets"

# ============================================================================
# Detailed route
# ============================================================================

set_routing_layers -signal [join $detail_layers -] -clock [join $tree_layers -]
set_thread_count $detail_threads
detailed_route -output_drc $reports.drc -droute_end_iter $detail_iterations -verbose 1
set markers [expr {[file exists $reports.drc] ? [llength [regexp -all -inline -line {^violation type} [exec cat $reports.drc]]] : 0}]
puts "eco_route: $markers router violations"

# ---- Routed nets ------------------------------------------------------------
# The router writes every wire back, so wire_changes.py compares shapes to
# find the kept nets that it moved.
set open_nets [unwired_nets]
foreach name $open_nets { puts "eco_route: net $name is not routed" }
regexp {VmHWM:\s+(\d+)} [exec cat /proc/[pid]/status] -> peak_kb
puts [format "eco_route: peak memory %.1f GB, %.1f min on %d threads" [expr {$peak_kb / 1048576.0}] \
    [expr {([clock seconds] - $started) / 60.0}] $detail_threads]
if {[llength $open_nets]} { error "eco_route: [llength $open_nets] nets not routed" }
if {$markers > 0} { error "eco_route: $markers router violations left" }
write_db $::env(ECO_ROUTE_OUT)
