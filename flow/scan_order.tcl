# ============================================================================
# scan_order.tcl : scan chains re-stitched by clock leaf
# ============================================================================

# Sourced by the clock tree stage once the tree, its padding and the SRAM
# clocks are built, and before any repair, so that hold repair sees the final
# links. The chains keep their ports: chain N runs from scan_in[N] at the
# west end of the south edge to scan_out[N] at the east end, and chain N
# holds the flops from N*F/16 to (N+1)*F/16-1 of the F scan flops, so that
# lengths differ by one at most.

set block [ord::get_db_block]

# ---- Scan flops by clock leaf -----------------------------------------------
set leaf_flops [dict create]
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} { error "scan: [$inst getName] has no clock" }
    set pin [sta::find_pin [$clock_pin getName]]
    set box [$inst getBBox]
    dict lappend leaf_flops [[$clock_pin getNet] getName] [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr scan_flop_count
}
if {$scan_flop_count < $scan_chains} { error "scan: $scan_flop_count scan flops for $scan_chains chains" }

# A part is the run of one leaf's flops in one chain: the leaf's name, its
# centre, its mean arrival late at SS and early at FF, and its flops.
proc leaf_part {name flops} {
    set count [llength $flops]
    set sums {0 0 0.0 0.0}
    foreach flop $flops {
        for {set i 0} {$i < 4} {incr i} { lset sums $i [expr {[lindex $sums $i] + [lindex $flop [expr {$i + 1}]]}] }
    }
    return [list $name {*}[lmap sum $sums { expr {$sum / double($count)} }] $flops]
}

# ---- Leaves into chains -----------------------------------------------------
# Leaves are taken from south to north by their centre, and a leaf that
# straddles the boundary of two chains gives its southern flops to the first.
set leaves {}
dict for {name flops} $leaf_flops { lappend leaves [leaf_part $name $flops] }
set leaves [lsort -real -index 2 $leaves]
set chain_parts [lrepeat $scan_chains {}]
set chain 0
set taken 0
foreach leaf $leaves {
    set flops [lsort -integer -index 2 [lindex $leaf 5]]
    while {[llength $flops]} {
        set room [expr {($chain + 1) * $scan_flop_count / $scan_chains - $taken}]
        set part [lrange $flops 0 [expr {$room - 1}]]
        set flops [lrange $flops $room end]
        lset chain_parts $chain [concat [lindex $chain_parts $chain] [list [leaf_part [lindex $leaf 0] $part]]]
        incr taken [llength $part]
        if {$taken == ($chain + 1) * $scan_flop_count / $scan_chains} { incr chain }
    }
}

# ---- Leaf order -------------------------------------------------------------
# Each chain sweeps west to east. The next leaf comes from the few westmost
# ones still open and within a few microns of the nearest of them. Of those,
# one whose clock arrives no later at SS and FF than the leaf just left is
# taken, the nearest first, and otherwise the one that arrives least later.
# A leaf left behind by more than the back limit is taken next, so that the
# chain never doubles back far. Inside a leaf the flops run from the one
# nearest the chain's last flop, shortened by 2-opt.
set order_window     4
set order_choice_um  5
set order_back_um    20
set order_tolerance  1.0

proc flop_distance {flop x y} {
    return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

proc path_length {flops x y} {
    set length 0
    foreach flop $flops {
        set length [expr {$length + [flop_distance $flop $x $y]}]
        lassign $flop -> x y
    }
    return $length
}

proc nearest_first {flops x y} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set distance [flop_distance $flop $x $y]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend ordered $flop
        set flops [lreplace $flops $best $best]
        lassign $flop -> x y
    }
    return $ordered
}

# The path starts at the point given and its end is free.
proc two_opt {flops x y} {
    set best [path_length $flops $x $y]
    set count [llength $flops]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set trial [concat [lrange $flops 0 [expr {$i - 1}]] [lreverse [lrange $flops $i $j]] \
                    [lrange $flops [expr {$j + 1}] end]]
                set length [path_length $trial $x $y]
                if {$length < $best - 1} {
                    set flops $trial
                    set best $length
                    set improved 1
                }
            }
        }
    }
    return $flops
}

proc order_chain {parts x y} {
    global order_window order_choice_um order_back_um order_tolerance dbu
    set open [lsort -real -index 1 $parts]
    set late_ss inf
    set late_ff inf
    set ordered {}
    while {[llength $open]} {
        set pick 0
        if {[lindex $open 0 1] >= $x - $order_back_um * $dbu} {
            set candidates {}
            set index 0
            foreach part [lrange $open 0 [expr {$order_window - 1}]] {
                lassign $part -> - - part_ss part_ff flops
                set later [expr {max($part_ss - $late_ss, $part_ff - $late_ff, 0.0)}]
                if {$later <= $order_tolerance} { set later 0.0 }
                set distance [tcl::mathfunc::min {*}[lmap flop $flops { flop_distance $flop $x $y }]]
                lappend candidates [list $later $distance $index]
                incr index
            }
            set reach [expr {[tcl::mathfunc::min {*}[lmap item $candidates { lindex $item 1 }]] + $order_choice_um * $dbu}]
            set candidates [lmap item $candidates { expr {[lindex $item 1] <= $reach ? $item : [continue]} }]
            set pick [lindex [lsort -real -index 0 [lsort -real -index 1 $candidates]] 0 2]
        }
        set part [lindex $open $pick]
        set open [lreplace $open $pick $pick]
        set flops [two_opt [nearest_first [lindex $part 5] $x $y] $x $y]
        lappend ordered {*}$flops
        lassign [lindex $flops end] -> x y
        lassign $part -> - - late_ss late_ff
    }
    return $ordered
}

# ---- Chain ends -------------------------------------------------------------
# A first synchronizer stage takes a port straight into D and feeds only the
# next flop, and no chain may end on one.
proc synchronizer_first {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [llength [$data getBTerms]] == 0} { return 0 }
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} { return 0 }
    set loads 0
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        if {![[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getName] ne "D"} { return 0 }
        incr loads
    }
    return [expr {$loads == 1}]
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lmap flop [order_chain [lindex $chain_parts $chain] {*}[port_location "$scan_in_pins\[$chain\]"]] {
        lindex $flop 0
    }]
    if {[synchronizer_first [lindex $members end]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    lappend chains $members
}

# ============================================================================
# Stitching
# ============================================================================

# Every scan input is freed first. Repair buffers that the old links left
# driving nothing go, and so do their input nets once empty.
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set freed {}
foreach members $chains {
    foreach inst $members {
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} continue
        $si disconnect
        lappend freed [$net getName]
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Each scan output keeps its port buffer, whose input moves to the chain's
# new last flop.
proc move_output {name net} {
    set port_net [[[ord::get_db_block] findBTerm $name] getNet]
    set buffer [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
    if {$buffer eq "NULL" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        error "scan: $name has no port buffer"
    }
    set input [[$buffer getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    return $old
}

set report [open $scan_chain_list w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net "$scan_in_pins\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    lappend freed [[move_output "$scan_out_pins\[$chain\]" $previous] getName]
    puts $report "chain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
}
close $report
set removed [llength [$block getInsts]]
foreach name [lsort -unique $freed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_unloaded $net }
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan: $scan_flop_count flops of [dict size $leaf_flops] clock leaves re-stitched in $scan_chains chains\
    of [expr {$scan_flop_count / $scan_chains}] to [expr {($scan_flop_count + $scan_chains - 1) / $scan_chains}],\
    $removed buffers of the old links removed"
