# ============================================================================
# cell_mix.tcl : SLVT share and hold buffer area
# ============================================================================

source scripts/open_db.tcl
set slvt_limit $::env(SLVT_LIMIT_PCT)
set hold_limit $::env(HOLD_LIMIT_PCT)

# ---- Standard cells ---------------------------------------------------------
# Hold repair names each buffer it adds holdN, so the name marks it even
# after a resize.
set cells 0
set unplaced 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set flavours {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
}

# ---- Verdict ----------------------------------------------------------------
set failures {}
if {$cells == 0} { lappend failures "no placed standard cells in $check_db" }
if {$unplaced} { lappend failures "$unplaced standard cells are not placed" }
set slvt_pct [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0}]
set hold_pct [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0}]
puts [format "cell mix: %d standard cells, %.1f um2 in %s" $cells $cell_area $check_db]
puts [format "cell mix: LVT %d, RVT %d, SLVT %d, other %d" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] [dict get $flavours other]]
puts [format "cell mix: SLVT %.1f%% of cells, limit %s%%" $slvt_pct $slvt_limit]
puts [format "cell mix: %d hold buffers, %.1f um2, %.2f%% of cell area, limit %s%%" \
    $hold_cells $hold_area $hold_pct $hold_limit]
if {$slvt_pct > $slvt_limit} { lappend failures [format "SLVT share %.1f%% is over %s%%" $slvt_pct $slvt_limit] }
if {$hold_pct > $hold_limit} { lappend failures [format "hold buffers take %.2f%% of cell area, over %s%%" $hold_pct $hold_limit] }
foreach failure $failures { puts "FAIL $failure" }
exit [expr {[llength $failures] ? 1 : 0}]
