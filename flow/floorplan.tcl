# ============================================================================
# floorplan.tcl : core, SRAM band, pins, taps and port strip
# ============================================================================

source flow/open.tcl
source $out_dir/0_setup/sources.tcl
read_verilog $out_dir/1_synth.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc snap {value grid} { return [expr {round(ceil($value / $grid - 1e-9)) * $grid}] }

# ============================================================================
# Scan flops
# ============================================================================

# SDFH holds the same inverted state as DFFHQN, so the swap keeps the function
# and every chain inverts at each stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "floorplan: no scan_en net" }
set swaps [dict create]
foreach {plain scan} $scan_cells {
    foreach vt $vt_tags {
        set master [[ord::get_db] findMaster ${scan}_ASAP7_75t_$vt]
        if {$master ne "NULL"} { dict set swaps ${plain}_ASAP7_75t_$vt $master }
    }
}
# odb swaps only between masters with the same pins, so each flop is
# rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $swaps $name]} continue
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [dict get $swaps $name] $inst_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend unscanned [$inst getName]
    }
}
if {[llength $unscanned]} { error "floorplan: [llength $unscanned] registers have no scan twin, such as [lindex $unscanned 0]" }

# Clock gates tied off by synthesis open in shift, so every chain is clocked.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net ne "NULL" && $net eq $scan_enable} continue
    set tied 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$net ne "NULL" && !$tied} continue
    if {$net ne "NULL"} { $enable disconnect }
    $enable connect $scan_enable
    incr opened
}
puts "floorplan: $swapped scan flops, $opened clock gates opened by scan_en"

# ============================================================================
# SRAM roles
# ============================================================================

# Each SRAM is named by the unit that owns its wrapper.
set scope_module [dict create]
set channel [open $out_dir/1_synth.scopes]
foreach {path module} [read $channel] { dict set scope_module $path $module }
close $channel

# Generate blocks have no module and SRAM wrappers own nothing, so the walk
# goes on up through both.
proc owner_of {name} {
    global scope_module
    set path [split [string map {\\ ""} $name] .]
    while {[llength $path] > 1} {
        set path [lrange $path 0 end-1]
        set key [join $path .]
        if {![dict exists $scope_module $key]} continue
        set module [dict get $scope_module $key]
        if {![string match nqe_sram_* $module]} { return $module }
    }
    return ""
}

set roles {
    entry      fakeram7_64x256  nqe_fetcher      4
    staging    fakeram_256x128  nqe_cpl_writer   1
    context    fakeram7_256x34  nqe_xchg_binder  8
    bases      fakeram_256x128  nqe_queue_state  1
    sq_pointer fakeram7_256x32  nqe_queue_state  1
    cq_pointer fakeram7_256x34  nqe_queue_state  1
    coalescing fakeram7_256x32  nqe_coalescer    1
}
set macros [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set owner [owner_of [$inst getName]]
    set found ""
    foreach {role master_name unit count} $roles {
        if {[$master getName] eq $master_name && $owner eq $unit} { set found $role }
    }
    if {$found eq ""} { error "floorplan: no role for SRAM [$inst getName] ([$master getName] in '$owner')" }
    dict lappend macros $found $inst
}
foreach {role master_name unit count} $roles {
    set list [expr {[dict exists $macros $role] ? [dict get $macros $role] : {}}]
    if {[llength $list] != $count} { error "floorplan: $count $role SRAM expected, [llength $list] found" }
    dict set macros $role [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $list]
}

# ============================================================================
# Core size
# ============================================================================

set site_width  0.054
set row_height  0.270
set row_block   2.16
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc size_for {area} {
    global core_aspect row_block site_width
    set width [expr {sqrt($area * $core_aspect)}]
    return [list [snap $width $site_width] [snap [expr {$width / $core_aspect}] $row_block]]
}
# Taps come every 25 um in a row and at both of its ends.
set tap_area 0.0
lassign [size_for [expr {($cell_area + $macro_area) / $core_utilization}]] core_width core_height
for {set round 0} {$round < 3} {incr round} {
    set rows [expr {$core_height / $row_height}]
    set tap_area [expr {$rows * ($core_width / 25.0 + 2) * 0.108 * $row_height}]
    lassign [size_for [expr {($cell_area + $macro_area + $tap_area) / $core_utilization}]] core_width core_height
}

# ---- SRAM band width --------------------------------------------------------
proc macro_width {role {index 0}} {
    global macros
    return [microns [[[lindex [dict get $macros $role] $index] getMaster] getWidth]]
}
proc macro_height {role {index 0}} {
    global macros
    return [microns [[[lindex [dict get $macros $role] $index] getMaster] getHeight]]
}
set entry_width   [macro_width entry]
set context_width [macro_width context]
set pointer_width [expr {max([macro_width sq_pointer], [macro_width cq_pointer])}]
set band_fixed [expr {4 * $entry_width + [macro_width staging] + 4 * $context_width
                      + [macro_width bases] + $pointer_width + [macro_width coalescing]}]
set back_gaps 4
set band_needed [expr {$band_fixed + 2 * [lindex $entry_channel 0] + 2 * $context_channel
                       + 3 * $pin_channel + $back_gaps * $macro_gap}]
set band_grown 0
if {$band_needed > $core_width} {
    set band_grown 1
    set core_width [snap $band_needed $site_width]
    set core_height [snap [expr {$core_width / $core_aspect}] $row_block]
}

# ---- Frozen outline ---------------------------------------------------------
# The outline is frozen with the RTL. The size derived from the cell area
# moves by a site with every synthesis, so it only has to fit inside.
set frozen_width  344.952
set frozen_height 138.240
if {$core_width > $frozen_width + 1e-6 || $core_height > $frozen_height + 1e-6} {
    error [format "floorplan: a core of %.3f x %.3f um does not fit the frozen %.3f x %.3f um" \
        $core_width $core_height $frozen_width $frozen_height]
}
set core_width  $frozen_width
set core_height $frozen_height

# Spare width widens the entry buffer channels first, then every other channel alike.
set spare [expr {$core_width - $band_needed}]
set entry_gap [expr {min([lindex $entry_channel 1], [lindex $entry_channel 0] + $spare / 2.0)}]
set spare [expr {$spare - 2 * ($entry_gap - [lindex $entry_channel 0])}]
set context_gap [expr {$context_channel + $spare / 5.0}]
set pin_gap [expr {$pin_channel + $spare / 5.0}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, SRAM %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%%s" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}] \
    [expr {$band_grown ? ", grown to fit the SRAM band" : ""}]]
puts [format "floorplan: channels entry %.2f, context %.2f, pin side %.2f um" $entry_gap $context_gap $pin_gap]

# ============================================================================
# SRAM band
# ============================================================================

# Every SRAM has its pins on its west edge in R0 and on its east edge in MY.
# Each lies flush with the core's north edge, with stacks of two below it.
set placed {}
proc put {inst x top orientation} {
    global dbu placed
    set master [$inst getMaster]
    set y [expr {$top - [microns [$master getHeight]]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $x $y $orientation]
}
set channels {}
set narrow {}
set x $core_x0
set entries [dict get $macros entry]

# ---- Entry buffers, two face-to-face pairs ----------------------------------
foreach pair {{0 1} {2 3}} {
    put [lindex $entries [lindex $pair 0]] $x $core_y1 MY
    set x [expr {$x + $entry_width}]
    lappend channels [list $x [expr {$x + $entry_gap}] [expr {$core_y1 - [macro_height entry]}]]
    set x [expr {$x + $entry_gap}]
    put [lindex $entries [lindex $pair 1]] $x $core_y1 R0
    set x [expr {$x + $entry_width}]
    if {$pair eq {0 1}} {
        lappend narrow [list $x [expr {$x + $macro_gap}]]
        set x [expr {$x + $macro_gap}]
    }
}

# ---- Completion staging -----------------------------------------------------
lappend channels [list $x [expr {$x + $pin_gap}] [expr {$core_y1 - min([macro_height entry], [macro_height staging])}]]
set x [expr {$x + $pin_gap}]
put [dict get $macros staging] $x $core_y1 R0
set x [expr {$x + [macro_width staging]}]
lappend narrow [list $x [expr {$x + $macro_gap}]]
set x [expr {$x + $macro_gap}]

# ---- Exchange contexts, four stacks of two ----------------------------------
set contexts [dict get $macros context]
# The lower macro of a stack stands stack_gap below the upper one, a whole
# number of M4 pitches, so that its pins stay on track. Abutted, the upper
# macro's rd_out[0], 48 nm above its bottom edge, left the router no legal
# way past the lower macro's obstruction (one M4 spacing marker at each of
# the five stacks in run R13). The gap lies inside the macros' halo, so
# tapcell takes its rows away and no cell stands in it.
set stack_height [expr {2 * [macro_height context] + $stack_gap}]
foreach pair {{0 1 2 3} {4 5 6 7}} {
    lassign $pair upper_west lower_west upper_east lower_east
    put [lindex $contexts $upper_west] $x $core_y1 MY
    put [lindex $contexts $lower_west] $x [expr {$core_y1 - [macro_height context] - $stack_gap}] MY
    set x [expr {$x + $context_width}]
    lappend channels [list $x [expr {$x + $context_gap}] [expr {$core_y1 - $stack_height}]]
    set x [expr {$x + $context_gap}]
    put [lindex $contexts $upper_east] $x $core_y1 R0
    put [lindex $contexts $lower_east] $x [expr {$core_y1 - [macro_height context] - $stack_gap}] R0
    set x [expr {$x + $context_width}]
    if {$pair eq {0 1 2 3}} {
        lappend narrow [list $x [expr {$x + $macro_gap}]]
        set x [expr {$x + $macro_gap}]
    }
}

# ---- Queue bases, pointer stack and coalescing state ------------------------
lappend channels [list $x [expr {$x + $pin_gap}] [expr {$core_y1 - min($stack_height, [macro_height bases])}]]
set x [expr {$x + $pin_gap}]
put [dict get $macros bases] $x $core_y1 R0
set x [expr {$x + [macro_width bases]}]
lappend narrow [list $x [expr {$x + $macro_gap}]]
set x [expr {$x + $macro_gap}]
set pointer_east [expr {$x + $pointer_width}]
put [dict get $macros sq_pointer] [expr {$pointer_east - [macro_width sq_pointer]}] $core_y1 MY
put [dict get $macros cq_pointer] [expr {$pointer_east - [macro_width cq_pointer]}] \
    [expr {$core_y1 - [macro_height sq_pointer] - $stack_gap}] MY
set x $pointer_east
lappend channels [list $x [expr {$x + $pin_gap}] [expr {$core_y1 - min(2 * [macro_height sq_pointer] + $stack_gap, [macro_height coalescing])}]]
set x [expr {$x + $pin_gap}]
put [dict get $macros coalescing] $x $core_y1 R0
set x [expr {$x + [macro_width coalescing]}]
if {$x > $core_x1 + 0.01} { error [format "floorplan: SRAM band ends at %.3f, past the core (%.3f)" $x $core_x1] }

# ---- Keep-outs --------------------------------------------------------------
# Narrow gaps lose their rows to the tap rule, and the soft blockage keeps
# global placement from crowding into them anyway.
set band_bottom [expr {$core_y1 - max([macro_height bases], $stack_height)}]
foreach gap $narrow {
    lassign $gap west east
    create_blockage -region [list $west $band_bottom $east $core_y1] -soft
}
foreach gap $channels {
    lassign $gap west east mouth
    if {$east - $west < $narrow_channel} {
        create_blockage -region [list $west $mouth $east $core_y1] -soft
    }
    create_blockage -region [list $west [expr {$mouth - $channel_mouth}] $east [expr {$mouth + $channel_mouth}]] -soft
}

# ============================================================================
# Taps
# ============================================================================

# Row pieces shorter than 14 um would get no tap, so tapcell drops them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# ============================================================================
# Pins
# ============================================================================

# West half from the scan inputs to the host write port, east half from the
# FC transmit port to the scan outputs, with clock, reset and scan enable at
# the middle of the south edge.
proc ports_like {prefix} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match ${prefix}* $name]} { lappend found $name }
    }
    return $found
}
proc port_rank {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} { return [list $base $bit] }
    return [list $name -1]
}

# Ports keep the order of the netlist header, bits from 0 upwards.
set channel [open $out_dir/1_synth.v]
regexp {module\s+\S+\s*\(([^;]*)\);} [read $channel] -> header
close $channel
set port_order [dict create]
set rank 0
foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header] {
    if {![dict exists $port_order $name]} { dict set port_order $name [incr rank] }
}
proc port_compare {a b} {
    global port_order
    lassign [port_rank $a] base_a bit_a
    lassign [port_rank $b] base_b bit_b
    set order [expr {[dict get $port_order $base_a] - [dict get $port_order $base_b]}]
    if {$order != 0} { return $order }
    return [expr {$bit_a - $bit_b}]
}
proc ordered {names} { return [lsort -command port_compare $names] }

set west_pins [ordered [ports_like $scan_in_pins]]
set east_pins {}
set middle_pins {}
set half west
foreach group $pin_groups {
    if {[llength $group] > 1} {
        set middle_pins $group
        set half east
        continue
    }
    set names [ordered [ports_like $group]]
    if {$half eq "west"} { lappend west_pins {*}$names } else { lappend east_pins {*}$names }
}
lappend east_pins {*}[ordered [ports_like $scan_out_pins]]
set all_pins [concat $west_pins $middle_pins $east_pins]
if {[llength $all_pins] != [llength [$block getBTerms]] || [llength [lsort -unique $all_pins]] != [llength $all_pins]} {
    error "floorplan: [llength $all_pins] pins ordered, [llength [$block getBTerms]] ports in the netlist"
}

# Pins alternate between the layers and sit on their own layer's tracks.
set pin_index 0
proc put_pin {name x} {
    global pin_layers pin_index
    set layer [lindex $pin_layers [expr {$pin_index % 2}]]
    incr pin_index
    if {$layer eq "M5"} { set pitch 0.048; set offset 0.012; set width 0.024 } else { set pitch 0.064; set offset 0.016; set width 0.032 }
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.3] -pin_size [list $width 0.6] -force_to_die_boundary
}
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set edge_margin 1.0
set middle_step 0.5
set west_end [expr {$middle - 2 * $middle_step}]
set step [expr {($west_end - $core_x0 - $edge_margin) / ([llength $west_pins] - 1)}]
for {set i 0} {$i < [llength $west_pins]} {incr i} {
    put_pin [lindex $west_pins $i] [expr {$core_x0 + $edge_margin + $step * $i}]
}
for {set i 0} {$i < [llength $middle_pins]} {incr i} {
    put_pin [lindex $middle_pins $i] [expr {$middle + ($i - 1) * $middle_step}]
}
set east_start [expr {$middle + 2 * $middle_step}]
set step [expr {($core_x1 - $edge_margin - $east_start) / ([llength $east_pins] - 1)}]
for {set i 0} {$i < [llength $east_pins]} {incr i} {
    put_pin [lindex $east_pins $i] [expr {$east_start + $step * $i}]
}

# ============================================================================
# Port register strip
# ============================================================================

set port_registers {}
set channel [open $out_dir/1_synth.registers]
foreach {name module} [read $channel] {
    if {[string match nqe_port_* $module]} { lappend port_registers $name }
}
close $channel
set strip_top [expr {$core_y0 + round($port_strip_depth / $row_height) * $row_height}]
set region [odb::dbRegion_create $block port_strip]
odb::dbBox_create $region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($strip_top * $dbu)}]
set group [odb::dbGroup_create $region port_strip]
set missing 0
foreach name $port_registers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { incr missing; continue }
    $group addInst $inst
}
if {$missing > 0} { error "floorplan: $missing port registers not found in the netlist" }
puts "floorplan: [llength $port_registers] port registers held in a [format %.2f [expr {$strip_top - $core_y0}]] um strip"

# ---- Summary for the floorplan check ----------------------------------------
set summary [open $out_dir/2_floorplan.json w]
puts $summary [format {{"cell_area": %.3f, "macro_area": %.3f, "tap_area": %.3f, "core_width": %.3f, "core_height": %.3f, "grown": %s, "entry_channel": %.3f, "context_channel": %.3f, "pin_channel": %.3f, "strip_top": %.3f, "port_registers": %d}} \
    $cell_area $macro_area $tap_area $core_width $core_height [expr {$band_grown ? "true" : "false"}] \
    $entry_gap $context_gap $pin_gap $strip_top [llength $port_registers]]
close $summary

write_db $out_dir/2_floorplan.odb
