# ============================================================================
# hold_classes.tcl : hold buffers by endpoint class and place
# ============================================================================

source scripts/open_db.tcl
set sram_reach 10.0
set failures {}

# ---- Cell kinds -------------------------------------------------------------
proc is_plain {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---- Walks through buffers --------------------------------------------------
# The driver is followed back through buffers and inverters, and comes out as
# register, port, scan_in, sram, logic or none.
proc driver_of {net} {
    for {set steps 0} {$steps < 1000} {incr steps} {
        if {$net eq "NULL"} { return none }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [expr {[string match scan_in* [$bterm getName]] ? "scan_in" : "port"}]
                }
            }
            return none
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return sram }
        if {[is_register $inst]} { return register }
        if {![is_plain $inst]} { return logic }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return none
}

# The pins at the far end of a buffer chain, as a dict of kinds (sram, SI,
# D, logic, output, other) to the pin names met.
proc loads_of {net} {
    set queue [list $net]
    set seen [dict create]
    set loads [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                dict lappend loads sram [regsub {\[.*} $pin {}]
            } elseif {[is_register $inst]} {
                dict lappend loads [expr {$pin in {SI D} ? $pin : "other"}] $pin
            } elseif {[is_plain $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            } else {
                dict lappend loads logic $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { dict lappend loads output [$bterm getName] }
        }
    }
    return $loads
}

# ---- Endpoint classes -------------------------------------------------------
# A chain that reaches several kinds of pin takes the first of SRAM, SI, D
# and logic, since that is the endpoint with the largest hold requirement.
proc class_of {driver loads} {
    if {[dict exists $loads other] || [dict exists $loads output]} { return "" }
    set reach ""
    foreach kind {sram SI D logic} {
        if {[dict exists $loads $kind]} {
            set reach $kind
            break
        }
    }
    set names {
        register,sram  "SRAM write data"      logic,sram  "SRAM write data"  port,sram "SRAM write data"
        register,SI    "scan link"            scan_in,SI  "scan_in port"
        register,D     "register to register" port,D      "input port to D"  logic,D   "logic into D"
        register,logic "register into logic"  port,logic  "input port to D"  logic,logic "logic into logic"
    }
    expr {[dict exists $names $driver,$reach] ? [dict get $names $driver,$reach] : ""}
}

set classes {"scan link" "scan_in port" "input port to D" "register into logic" "SRAM write data"
             "register to register"}
set places {"CSN file" "port strip" "near SRAMs" "core"}

# ---- Areas of the floorplan -------------------------------------------------
set strip {}
foreach region [$block getRegions] {
    if {[$region getName] ne "port_strip"} continue
    foreach boundary [$region getBoundaries] {
        lappend strip [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
    }
}
if {![llength $strip]} { lappend failures "$check_db has no port_strip region" }

set csn_flops 0
set csn_gates 0
set srams {}
set csn_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [box_of $inst]
        continue
    }
    set name [$inst getName]
    if {[regexp {^u_builder\.csn\\?\[} $name]} {
        incr csn_flops
    } elseif {[regexp {^u_builder\.g_csn\\?\[} $name]} {
        incr csn_gates
    } else {
        continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {![llength $csn_box]} { set csn_box [list $x0 $y0 $x1 $y1] }
    lassign $csn_box cx0 cy0 cx1 cy1
    set csn_box [list [expr {min($x0, $cx0)}] [expr {min($y0, $cy0)}] [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}]]
}
if {!$csn_flops} { lappend failures "$check_db has no u_builder.csn flops" }

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc place_of {x y} {
    foreach box $::strip {
        if {[inside $x $y $box]} { return "port strip" }
    }
    if {[llength $::csn_box] && [inside $x $y $::csn_box]} { return "CSN file" }
    set reach [expr {$::sram_reach * $::dbu}]
    foreach box $::srams {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        if {hypot($dx, $dy) <= $reach} { return "near SRAMs" }
    }
    return "core"
}

# ---- Hold buffers -----------------------------------------------------------
set cell_area 0.0
set rows {}
set tally [dict create]
set sram_pins [dict create]
set mixed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
    if {$placed} { set cell_area [expr {$cell_area + $area}] }
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue

    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set driver [expr {$input eq "NULL" ? "none" : [driver_of [$input getNet]]}]
    set loads [expr {$output eq "NULL" ? {} : [loads_of [$output getNet]]}]
    set class [class_of $driver $loads]
    if {$class eq ""} {
        set reached [expr {[dict size $loads] ? [join [dict keys $loads] ", "] : "nothing"}]
        lappend failures "$name is not classified: driven by $driver, reaches $reached"
        set class unclassified
    }
    if {[llength [lsearch -all -inline -not -exact [dict keys $loads] output]] > 1} { incr mixed }
    if {$class eq "SRAM write data"} {
        foreach pin [lsort -unique [dict get $loads sram]] { dict incr sram_pins $pin }
    }

    lassign [box_of $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    if {$placed} {
        set place [place_of $x $y]
    } else {
        lappend failures "$name is not placed"
        set place unplaced
    }
    if {![dict exists $tally $class,$place]} { dict set tally $class,$place {0 0.0} }
    lassign [dict get $tally $class,$place] count sum
    dict set tally $class,$place [list [incr count] [expr {$sum + $area}]]
    lappend rows [list $name $class $place [format %.4f $area] [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] [$master getName] $driver [join [lsort [dict keys $loads]] ,]]
}
if {$cell_area <= 0} { lappend failures "no placed standard cells in $check_db" }

# ---- Buffer list ------------------------------------------------------------
if {[info exists ::env(HOLD_TSV)]} {
    file mkdir [file dirname $::env(HOLD_TSV)]
    set stream [open $::env(HOLD_TSV) w]
    puts $stream [join {name class place area_um2 x_um y_um cell driver loads} \t]
    foreach row $rows { puts $stream [join $row \t] }
    close $stream
}

# ---- Table ------------------------------------------------------------------
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

set hold_area 0.0
foreach cell [dict values $tally] { set hold_area [expr {$hold_area + [lindex $cell 1]}] }
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0}]
puts [format "hold classes: %d hold buffers, %.2f um2, %.2f%% of %.2f um2 cell area in %s" \
    [llength $rows] $hold_area $share $cell_area $check_db]
if {[llength $csn_box]} {
    lassign $csn_box x0 y0 x1 y1
    puts "hold classes: CSN file is the box of $csn_flops u_builder.csn flops and $csn_gates u_builder.g_csn gates,\
        x [um $x0] to [um $x1], y [um $y0] to [um $y1] um"
}
foreach box $strip {
    lassign $box x0 y0 x1 y1
    puts "hold classes: port strip is the region port_strip, x [um $x0] to [um $x1], y [um $y0] to [um $y1] um"
}
puts "hold classes: near SRAMs is within $sram_reach um of one of [llength $srams] SRAM outlines"
puts "hold classes: a buffer's centre places it, tried in the order port strip, CSN file, near SRAMs, core"
puts ""

if {[dict size [dict filter $tally key *,unplaced]]} { lappend places unplaced }
set shown $classes
foreach class {"logic into D" "logic into logic" unclassified} {
    if {[dict size [dict filter $tally key $class,*]]} { lappend shown $class }
}
set heading [format %-22s class]
set units [format %-22s ""]
foreach place [concat $places total] {
    append heading [format " %17s" $place]
    append units [format " %7s %9s" count um2]
}
puts "$heading  cell area"
puts $units
foreach class [concat $shown total] {
    set line [format %-22s $class]
    set row_count 0
    set row_area 0.0
    foreach place $places {
        set count 0
        set area 0.0
        dict for {key cell} $tally {
            lassign [split $key ,] key_class key_place
            if {$key_place eq $place && ($class eq "total" || $key_class eq $class)} {
                incr count [lindex $cell 0]
                set area [expr {$area + [lindex $cell 1]}]
            }
        }
        append line [format " %7d %9.2f" $count $area]
        incr row_count $count
        set row_area [expr {$row_area + $area}]
    }
    append line [format " %7d %9.2f" $row_count $row_area]
    append line [format "  %8.3f%%" [expr {$cell_area > 0 ? 100.0 * $row_area / $cell_area : 0}]]
    puts $line
}
puts ""
if {[dict size $sram_pins]} {
    set pins {}
    dict for {pin count} $sram_pins { lappend pins "$pin $count" }
    puts "hold classes: SRAM pins reached by SRAM write data buffers: [join $pins {, }]"
}
puts "hold classes: $mixed buffers reach more than one kind of pin and take the first of SRAM, SI, D, logic"

foreach failure $failures { puts "FAIL $failure" }
exit [expr {[llength $failures] ? 1 : 0}]
