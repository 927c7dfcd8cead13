# ============================================================================
# cts.tcl : clock trunk, local trees, SRAM clocks and repair
# ============================================================================

set stage_input 4_2_place.odb
source flow/corners.tcl
source flow/backend_config.tcl
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $tree_layers -]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
proc units {value} { return [expr {round($value * $::dbu)}] }

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, so their
# clock pins stay off the net until the register tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins held back"

# ============================================================================
# Clock gate clones
# ============================================================================

# A gate with more registers than the clone limit, or with registers spread
# wider than the span limit, is split by location into clones on its own
# enable, so that no gated tree is deeper than a free one. The span limit
# came from run R14, where the tag counters of one fetcher tag sat 100 um
# from the rest of their gate's registers, and one tree buffer drove both
# groups through a long wire at up to 126 ps of clock slew at TT.
#
# Gates whose registers all sit in the port strip take a 50 um limit. In run
# R18 the latest port registers (364 ps at SS on routed parasitics) sat on a
# clone of the host write data gate whose 37 registers spanned 71 um of the
# strip, and its two-level subtree came out 35 ps later than a clone of the
# same gate spanning less. A 50 um limit on every gate gave 618 clones and
# 3,114 pad buffers, and the tree's latest register and setup both got worse
# (349.9 against 333.9 ps, -55.1 against -12.0 ps), so the strip alone
# takes it.
source flow/clusters.tcl
set clones 0
foreach sink [[$block findNet clk] getITerms] {
    set inst [$sink getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set items {}
    set span $port_gate_span_um
    foreach load [$gated getITerms] {
        if {![$load isInputSignal]} continue
        lappend items [list $load {*}[[$load getInst] getLocation]]
        set group [[$load getInst] getGroup]
        if {$group eq "NULL" || [$group getName] ne "port_strip"} { set span $gate_span_um }
    }
    set groups [split_by_location $items $gate_clone_limit [units $span]]
    for {set part 1} {$part < [llength $groups]} {incr part} {
        set group [lindex $groups $part]
        set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone$part]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} { [$clone findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block [$gated getName]_clone$part]
        [$clone findITerm GCLK] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        $clone setLocation {*}[centre_of $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "cts: $clones clock gate clones"

# ============================================================================
# Trunk
# ============================================================================

set clock_net [$block findNet clk]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_width [microns [$core dx]]
set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# The taps stand on one row at the mean height of the registers, so every
# branch from the centre is the same length. The trunk turns on that row
# below the die centre, because the half of the die above it is mostly
# SRAM and a turn at the centre itself added 45 um to every branch.
set sinks [$clock_net getITerms]
set heights 0.0
foreach sink $sinks { set heights [expr {$heights + [lindex [[$sink getInst] getLocation] 1]}] }
set row_y [microns [expr {$heights / [llength $sinks]}]]
set row_y [expr {round($row_y / 0.27) * 0.27}]

proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[units $x] - $width / 2}] [units $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

foreach sink $sinks { $sink disconnect }
set centre_net [clock_buffer clk_centre $trunk_buffer $centre_x $row_y $clock_net]
set spans [list [expr {$core_width / 4.0}] [expr {$core_width / 8.0}] [expr {$core_width / 16.0}]]
set parents [list [list $centre_net $centre_x]]
set depth 0
foreach span $spans {
    incr depth
    set children {}
    foreach parent $parents {
        lassign $parent net x
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $span}]
            set name clk_trunk${depth}_[llength $children]
            set master [expr {$depth == [llength $spans] ? $tap_buffer : $trunk_buffer}]
            lappend children [list [clock_buffer $name $master $child_x $row_y $net] $child_x]
        }
    }
    set parents $children
}
if {[llength $parents] != $clock_taps} { error "cts: [llength $parents] taps built, $clock_taps planned" }
set tap_nets {}
set tap_x {}
foreach tap $parents {
    lappend tap_nets [lindex $tap 0]
    lappend tap_x [lindex $tap 1]
}
foreach x $tap_x {
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {[units $x] > [$box xMin] && [units $x] < [$box xMax] && [units $row_y] > [$box yMin] && [units $row_y] < [$box yMax]} {
            error "cts: tap at $x $row_y lies under [$macro getName]"
        }
    }
}
puts [format "cts: trunk from %.2f north to %.2f %.2f, %d taps on that row" $pin_x $centre_x $row_y $clock_taps]

# ---- Trunk wiring rule ------------------------------------------------------
# In run R14 the trunk routed at minimum width, partly on M4 and even M2,
# and took 130 ps from the pin to the taps at SS. Double width halves the
# resistance of its long spans on any layer, and double spacing halves the
# coupling.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
foreach net [$block getNets] {
    if {[regexp {^clk_(centre|trunk[12]_[0-9]+)_clk$} [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# ============================================================================
# Taps and clock gates
# ============================================================================

# Free registers of a column hang on a buffer of their own beside its tap,
# and the clock gates on the tap itself. Each gate moves to the middle of
# its registers, where the builder would put it anyway, and joins the tap
# of that column. The whole clock path is SLVT, so that it tracks
# one flavour across corners, and at SS it is about a sixth faster.
set column_width [expr {$core_width / $clock_taps}]
proc column_of {x} {
    global core_x0 column_width clock_taps
    return [expr {max(0, min($clock_taps - 1, int(($x - $core_x0) / $column_width)))}]
}
# The free root hangs on the trunk beside its tap, not on the tap's own net:
# the builder grows a tree on the tap net, and a free root below that tree
# put three more levels, about 75 ps, ahead of the free registers (R11).
set free_nets {}
for {set column 0} {$column < $clock_taps} {incr column} {
    set tap_input [[[$block findInst clk_trunk3_$column] findITerm A] getNet]
    lappend free_nets [clock_buffer clk_free_$column $tap_buffer [lindex $tap_x $column] [expr {$row_y - 0.54}] \
        $tap_input]
}
set gated_nets {}
set gates_at [lrepeat $clock_taps 0]
set free_at [lrepeat $clock_taps 0]
foreach sink $sinks {
    set inst [$sink getInst]
    set column [column_of [microns [lindex [$inst getLocation] 0]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_fast]
        set gated [[$inst findITerm GCLK] getNet]
        lappend gated_nets [$gated getName]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach load [$gated getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        set column [column_of [microns [expr {$sum_x / $count}]]]
        lset gates_at $column [expr {[lindex $gates_at $column] + 1}]
        $sink connect [lindex $tap_nets $column]
    } else {
        lset free_at $column [expr {[lindex $free_at $column] + 1}]
        $sink connect [lindex $free_nets $column]
    }
}
puts "cts: free registers $free_at, clock gates $gates_at"

# A column with no free registers loses its free buffer, and an empty tap
# loses its own.
foreach name {free_nets tap_nets} {
    set kept {}
    foreach net [set $name] {
        if {[llength [$net getITerms]] > 1} {
            lappend kept $net
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    set $name $kept
}

detailed_placement
global_connect

# ============================================================================
# Local trees
# ============================================================================

# The builder splits the list at spaces, so escaped names go in unbraced.
set tree_nets [join [concat [lmap net [concat $tap_nets $free_nets] { $net getName }] $gated_nets] " "]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf $tap_buffer \
    -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -repair_clock_nets
# The builder now and then clones a clock gate and leaves the clone's clock
# pin unconnected: in run R14 clone_1__106909__clone1 took two registers of
# the coalescer's report state off the clock. Each such clone joins the clock
# net of the gate that its name comes from, and a clone whose gate is not
# found stops the stage.
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} continue
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> origin_name]
        || [set origin [$block findInst $origin_name]] eq "NULL"
        || [set clock_net [[$origin findITerm CLK] getNet]] eq "NULL"} {
        error "cts: clock gate [$inst getName] has no clock, and no gate that it was cloned from"
    }
    $clock_pin connect $clock_net
    puts "cts: clock gate clone [$inst getName] joined [$clock_net getName] beside [$origin getName]"
    incr joined
}
global_connect
puts "cts: $joined clock gate clones of the builder joined their clock nets"

# ---- Root buffers -----------------------------------------------------------
# The builder heads every net that it is given with a root buffer of its own,
# which is then that net's only load. Below a tap or a free root, that buffer
# only repeats the one above it: in run R19 every tap drove a single builder
# root beside it, 18 ps at SS ahead of every register below (the ftx_data
# registers arrived at 375.1 ps late on routed parasitics). The tap or free
# root gives way, and the builder's root hangs on the trunk's last split.
# Below a clock gate, the root buffer amplified the gate (ICGx1 and a
# BUFx12f, 45 ps at SS). All ICG sizes have the same clock pin load, so the
# gate is sized up and drives the root's loads itself.
proc sole_buffer_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    return $inst
}
set bypassed 0
foreach name {tap_nets free_nets} {
    set roots {}
    foreach net [set $name] {
        set root [sole_buffer_load $net]
        if {$root eq ""} {
            lappend roots $net
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        set upstream [[$driver findITerm A] getNet]
        set input [$root findITerm A]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend roots [[$root findITerm Y] getNet]
        incr bypassed
    }
    set $name $roots
}
set strong_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set root [sole_buffer_load $gated]
    if {$root eq ""} continue
    set below [[$root findITerm Y] getNet]
    foreach load [$below getITerms] {
        if {![$load isInputSignal]} continue
        $load disconnect
        $load connect $gated
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_strong]
    incr strong_gates
}
puts "cts: $bypassed taps and free roots give way to the builder's roots, $strong_gates clock gates drive their trees' loads"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $out_dir/5_0_tree.odb

# ---- Arrivals ---------------------------------------------------------------
proc pin_of {iterm} { return [sta::find_pin [$iterm getName]] }
proc arrival {iterm} { return [get_property [pin_of $iterm] arrival_max_rise] }
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

# Registers below a clock net, and whether a clock gate stands between.
proc registers_below {net} {
    set found {}
    set gated 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[lindex [registers_below [[$inst findITerm GCLK] getNet]] 0]
            set gated 1
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend found $load
        } elseif {[string match BUF* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [registers_below $output] below inner
            lappend found {*}$below
            set gated [expr {$gated || $inner}]
        }
    }
    return [list $found $gated]
}

# Branches to pad: each clock gate with its registers, and each leaf buffer
# of a subtree that holds no clock gate. Padding at the leaves takes up the
# spread inside the free trees, whose far leaves came 75 ps after the near
# ones (R11).
proc branches {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend found [list $load [lindex [registers_below [[$inst findITerm GCLK] getNet]] 0]]
        } elseif {[$master isSequential]} {
            lappend found [list $load [list $load]]
        } elseif {[string match BUF* [$master getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lassign [registers_below $output] below gated
            set leaf 0
            foreach sink [$output getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] isSequential]} { set leaf 1 }
            }
            if {$gated || !$leaf} {
                lappend found {*}[branches $output]
            } elseif {[llength $below]} {
                lappend found [list $load $below]
            }
        }
    }
    return $found
}

proc spread {label pins} {
    if {![llength $pins]} { return 0.0 }
    set times [lsort -real [lmap pin $pins { arrival $pin }]]
    puts [format "cts: %-10s %6d registers, arrival %6.1f to %6.1f ps, mean %6.1f, spread %5.1f" \
        $label [llength $times] [lindex $times 0] [lindex $times end] [mean $times] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    return [mean $times]
}

proc report_taps {stage} {
    global tap_nets free_nets
    puts "cts: spread under each tap and free root, $stage"
    set all {}
    foreach net [concat $tap_nets $free_nets] {
        set pins [lindex [registers_below $net] 0]
        spread [string map {clknet_0_clk_trunk3_ tap clknet_0_clk_free_ free clkbuf_0_clk_trunk3_ tap clkbuf_0_clk_free_ free clk_trunk3_ tap clk_free_ free _clk ""} [$net getName]] $pins
        lappend all {*}$pins
    }
    return [spread all $all]
}
report_taps "as built"

# ============================================================================
# Padding
# ============================================================================

# The builder balances no gated branch against a free one. Every branch is
# padded with buffers at its root until its mean arrival is within half a
# buffer of the target. The target is the arrival that all but the latest
# tenth of the registers reach, so the few deep gated branches do not set
# the insertion delay of the whole block. Each round measures every branch
# first and inserts afterwards, because an arrival read after an insertion
# times the whole block again.
set branch_list {}
foreach net [concat $tap_nets $free_nets] { lappend branch_list {*}[branches $net] }
set means [lmap branch $branch_list { mean [lmap pin [lindex $branch 1] { arrival $pin }] }]
set weighted {}
foreach branch $branch_list mean $means { lappend weighted [list $mean [llength [lindex $branch 1]]] }
set reached 0
set total [tcl::mathop::+ {*}[lmap item $weighted { lindex $item 1 }]]
foreach item [lsort -real -index 0 $weighted] {
    lassign $item target count
    incr reached $count
    if {$reached >= $pad_share * $total} break
}
puts [format "cts: %d branches padded towards %.1f ps" [llength $branch_list] $target]
set pads 0
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach branch $branch_list mean $means {
        set root [lindex $branch 0]
        set count [expr {round(($target - $mean) / $pad_delay_ps)}]
        lassign [[$root getInst] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $delay_buffer -net [[$root getNet] getName] -load_pins [pin_of $root] \
                -location [list [microns $x] [microns $y]] -buffer_name clk_pad_$pads -net_name clk_pad_${pads}_clk
            incr pads
            incr added
        }
    }
    if {!$added} break
    estimate_parasitics -placement
    set means [lmap branch $branch_list { mean [lmap pin [lindex $branch 1] { arrival $pin }] }]
}
puts "cts: $pads pad buffers"

# ============================================================================
# SRAM clocks
# ============================================================================

# The SRAM clock pins sit at the top of their macros and load 25 fF each.
# The channels beside them are too narrow for rows, so the nearest legal
# site can be 80 um from the pin. Each pin is fed by a pair of buffers, one
# beside a register tree driver and a strong one legalized as near the pin
# as the rows allow, which keep both the long wire and the pin off the
# register net. The driver is picked for its arrival, plus the pair and its
# wire, to come closest to the SRAM's lead on the mean register arrival. The
# pick is corrected by the error it gives once the pair is legal, and delay
# buffers ahead of the pair take up what is left.
set register_mean [report_taps "after padding"]
lassign $sram_lead_ps lead_least lead_most
set sram_target [expr {$register_mean - ($lead_least + $lead_most) / 2.0}]
# The candidates include the trunk's last split, the taps and the free
# roots, so that an SRAM far from the tree's early buffers can still be fed
# early enough: in a trial, the SRAM of exchange-context bank 0 came 47 ps
# after the mean from the earliest tree buffer within reach.
set tree_drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf* $name] && ![string match clk_pad* $name] && ![string match clk_free_* $name] \
            && ![string match clk_trunk3_* $name] && ![string match clk_trunk2_* $name]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![llength [lindex [registers_below $output] 0]]} continue
    lappend tree_drivers [list [$inst findITerm Y] [arrival [$inst findITerm Y]]]
}

proc pick_driver {pin_x pin_y aim} {
    global tree_drivers sram_path_ps sram_wire_ps sram_reach
    set best ""
    set best_cost 1e9
    foreach candidate $tree_drivers {
        lassign $candidate driver time
        lassign [[$driver getInst] getLocation] x y
        set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$distance > $sram_reach} continue
        set cost [expr {abs($aim - $time - $sram_path_ps - $distance * $sram_wire_ps)}]
        if {$cost < $best_cost} {
            set best $driver
            set best_cost $cost
        }
    }
    return $best
}

# Each step treats all pins before the parasitics are estimated again,
# since one estimate of the whole block takes longer than all the edits.
set feeds {}
set index 0
foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best [pick_driver $pin_x $pin_y $sram_target]
    if {$best eq ""} { error "cts: no register tree driver within $sram_reach um of [[$pin getInst] getName]" }
    lassign [[$best getInst] getLocation] x y
    lassign $sram_buffers far near
    set buffer clk_sram_$index
    set feed [clock_buffer $buffer $far [microns $x] [microns $y] [$best getNet]]
    $pin connect [clock_buffer ${buffer}_pin $near [microns $pin_x] [microns $pin_y] $feed]
    lappend feeds [list $pin $buffer $pin_x $pin_y $sram_target]
    incr index
}
detailed_placement
estimate_parasitics -placement

# ---- Late pins move to an earlier driver ------------------------------------
for {set retry 0} {$retry < 4} {incr retry} {
    set moved 0
    set corrected {}
    foreach feed $feeds {
        lassign $feed pin buffer pin_x pin_y aim
        if {[arrival $pin] > $register_mean - $lead_least} {
            set aim [expr {$aim - ([arrival $pin] - $sram_target)}]
            set driver [pick_driver $pin_x $pin_y $aim]
            if {$driver eq ""} {
                lappend corrected $feed
                continue
            }
            set far [$block findInst $buffer]
            set input [$far findITerm A]
            $input disconnect
            $input connect [$driver getNet]
            $far setLocation {*}[[$driver getInst] getLocation]
            incr moved
        }
        lappend corrected [list $pin $buffer $pin_x $pin_y $aim]
    }
    set feeds $corrected
    if {!$moved} break
    estimate_parasitics -placement
}

# ---- Early pins get delay buffers -------------------------------------------
# The delay goes ahead of the pair, so the pin keeps a sharp edge.
set sram_delays 0
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach feed $feeds {
        lassign $feed pin buffer
        if {[arrival $pin] >= $register_mean - $lead_most} continue
        set input [[$block findInst $buffer] findITerm A]
        lassign [[$block findInst $buffer] getLocation] x y
        insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] -load_pins [pin_of $input] \
            -location [list [microns $x] [microns $y]] -buffer_name clk_sram_delay_$sram_delays \
            -net_name clk_sram_delay_${sram_delays}_clk
        incr sram_delays
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
foreach feed $feeds {
    lassign $feed pin buffer
    set driver [[[[$block findInst $buffer] findITerm A] getNet] getFirstOutput]
    puts [format "cts: %-45s from %-30s %6.1f ps, %5.1f before the mean" [[$pin getInst] getName] \
        [[$driver getInst] getName] [arrival $pin] [expr {$register_mean - [arrival $pin]}]]
}
puts "cts: $sram_delays delay buffers at SRAM clock pins"

detailed_placement
global_connect
estimate_parasitics -placement
report_taps "with the SRAMs"
write_db $out_dir/5_1_clocked.odb
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "clocked"} { exit }

# ============================================================================
# Scan order
# ============================================================================

# The chains of the placement stage run along bands of the die, blind to the
# tree, and a link into a leaf that is clocked later needs hold buffers at
# FF. The chains are stitched again by clock leaf before repair.
set scan_chain_list $out_dir/5_cts.chains
source flow/scan_order.tcl

# ============================================================================
# Repair
# ============================================================================

# Port budgets count from the mean arrival at the registers once the tree
# is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/slack.tcl
estimate_parasitics -placement
report_slack "tree"

repair_design
# No gate cloning: in run R12 repair cloned a clock gate as if it were logic
# and left the clone's clock pin unconnected.
repair_timing -setup -skip_gate_cloning -setup_margin $setup_margin_ps -max_buffer_percent $max_buffer_pct
# The platform bars the HB delay cells, which give hold the most delay for
# their area.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_count_pct
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "tree, repaired"
report_hold_buffers $hold_area_pct
report_taps "after repair"
report_clock_slew "tree, repaired" $clock_slew_limit_ps
write_db $out_dir/5_cts.odb
