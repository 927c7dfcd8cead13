# ============================================================================
# views_reference.tcl : sign-off timing of one mode at one corner
# ============================================================================

source flow/views_liberty.tcl
source flow/corners.tcl
source flow/views_groups.tcl
read_db $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
read_spef $spef

# A database without wires is a placement, and its clocks stay ideal.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# ---- Constraints -----------------------------------------------------------
# The SDC is read as sign-off reads it, after the parasitics and with the
# tree built, so that at_mean_arrival picks the register that sign-off picks.
set ::clock_tree_built $routed
source $::env(VIEWS_MODE_SDC)
if {$routed} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation

# The SDC's set_load is timed wrongly until the parasitics are read again.
read_spef $spef

# ---- Reference register ----------------------------------------------------
# at_mean_arrival gives -clock alone before the tree, and the budgets then
# count from the clock edge.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set pin ""
set early 0.0
set late 0.0
if {[llength $outside] == 4 && [lindex $outside 2] eq "-reference_pin"} {
    set pin [get_full_name [lindex $outside 3]]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
}
set reference [open $::env(VIEWS_REFERENCE) w]
puts $reference [list $pin [format %.1f $early] [format %.1f $late]]
close $reference
puts [format "views_reference: %s %s worst setup %.1f ps, hold %.1f ps, reference %s at %.1f to %.1f ps" \
    $::env(CORNER) [file rootname [file tail $::env(VIEWS_MODE_SDC)]] $setup $hold \
    [expr {$pin eq "" ? "the clock edge" : $pin}] $early $late]

# ---- Port groups -----------------------------------------------------------
if {[info exists ::env(VIEWS_GROUPS)]} { write_group_slack $::env(VIEWS_GROUPS) }

# ---- Every port ------------------------------------------------------------
if {[info exists ::env(VIEWS_PORTS)]} {
    source flow/views_ports.tcl
    write_port_slack $::env(VIEWS_PORTS)
}
