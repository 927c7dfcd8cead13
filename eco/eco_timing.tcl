# ============================================================================
# eco_timing.tcl : extracted timing of an ECO database
# ============================================================================

source flow/corners.tcl
source flow/backend_config.tcl
set ::clock_tree_built 1
set ::scan_en_free 1
read_db $::env(ECO_TIMING_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/slack.tcl
set reports $::env(ECO_TIMING_REPORT)

extract_corners $reports.spef {slow fast}
report_slack "eco"
report_clock_slew "eco" $clock_slew_limit_ps
report_hold_buffers $hold_area_pct
puts "eco: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"

# ---- Paths through the new cells -------------------------------------------
set new_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco* [$inst getName]] || [string match *prescaler* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
            lappend new_pins [sta::find_pin [$iterm getName]]
        }
    }
}
puts "eco: [llength $new_pins] pins on new cells"
foreach corner {slow fast} side {max min} {
    report_checks -through $new_pins -path_delay $side -scenes $corner -group_path_count 5 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports.$corner.$side.paths
    set text [exec cat $reports.$corner.$side.paths]
    if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        puts [format "eco: worst %s slack through new cells at %s: %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack]
    } else {
        puts "eco: no $side path through new cells at $corner"
    }
}
