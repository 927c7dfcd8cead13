# ============================================================================
# checks.tcl : constraint, macro and supply checks on a database
# ============================================================================

set stage_input $::env(CHECK_DB)
source flow/open.tcl
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures {}

# ---- Constraints that match nothing -----------------------------------------
utl::teeStringBegin
read_sdc constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line -inline {^\[WARNING STA-\d+\].*$} $sdc_log]
if {[llength $unmatched]} {
    lappend failures "$mode: [llength $unmatched] warnings while reading the SDC, first: [lindex $unmatched 0]"
}

# ---- Unconstrained endpoints ------------------------------------------------
sta::with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $setup_report -> count]} {
    lappend failures "$mode: $count unconstrained endpoints"
    puts [join [lrange [split $setup_report \n] 0 20] \n]
}

if {$mode eq "func"} {
    # ---- Macros ---------------------------------------------------------------
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} { lappend failures "macro $name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend failures "macro $name is in [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend failures "macro $name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 17} { lappend failures "[llength $boxes] SRAMs found, 17 expected" }

    # ---- Supplies -------------------------------------------------------------
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open_supplies
                if {$open_supplies <= 5} { puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open_supplies} { lappend failures "$open_supplies supply pins off their nets" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { lappend failures "$net: $message" }
    }
}

# ---- Verdict ----------------------------------------------------------------
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "checks: [llength $failures] failures in $mode mode" }
puts "checks: $mode mode clean on $stage_input"
