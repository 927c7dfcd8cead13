# ============================================================================
# power_groups.tcl : sign-off power at TT by instance group
# ============================================================================

set run $::env(POWER_RUN)
set out $::env(POWER_TSV)
foreach file {power/power.tcl power/ports.sdc power/clocks.log layout/final.odb parasitics/TT.spef activity/activity.tcl} {
    if {![file isfile $run/$file]} {
        puts "FAIL power groups: no $run/$file"
        exit 1
    }
}

# ---- Libraries of the run ---------------------------------------------------
# The cell libraries are the ones the sign-off session read. Its macro
# libraries are taken from the run folder, where it rewrote them with the
# clocked arcs of the SRAM outputs made combinational.
set channel [open $run/power/power.tcl]
set text [read $channel]
close $channel
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libs]} {
    puts "FAIL power groups: no library list in $run/power/power.tcl"
    exit 1
}
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![llength $macro_libs]} {
    puts "FAIL power groups: no macro libraries in $run/power"
    exit 1
}
suppress_message STA 1212
foreach lib $libs {
    if {![string match */macro*.lib $lib]} { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }

# ---- Layout, parasitics and activity ----------------------------------------
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/TT.spef] 1]
read_spef $run/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# ---- Groups -----------------------------------------------------------------
# The run's clock session names the clock network and the registers under
# the mode's SDC. A later GROUP line wins, as in sign-off, so a clock gate
# counts as clock network.
set group_of [dict create]
set channel [open $run/power/clocks.log]
while {[gets $channel line] >= 0} {
    if {[regexp {^GROUP (\w+) (\S+)$} $line -> group name]} { dict set group_of $name $group }
}
close $channel
if {![dict size $group_of]} {
    puts "FAIL power groups: no GROUP lines in $run/power/clocks.log"
    exit 1
}

set srams [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set srams [string map {\\ {}} [$inst getName]] 1 }
}

# Physical cells (tap, fill, decap) have no Liberty cell and no power. A
# cell with signal pins but no Liberty cell would be left out of the total.
set stream [open $out w]
puts $stream [join {instance cell group signoff_group internal_w switching_w leakage_w} \t]
set unknown {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} { lappend unknown $cell }
        }
        puts $stream [join [list $name $cell physical physical 0 0 0] \t]
        continue
    }
    if {[dict exists $srams $name]} {
        set signoff_group macro
    } elseif {[dict exists $group_of $name]} {
        set signoff_group [dict get $group_of $name]
    } else {
        set signoff_group combinational
    }
    set group [expr {[regexp {^hold\d+$} $name] ? "hold" : $signoff_group}]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $stream [join [list $name $cell $group $signoff_group $internal $switching $leakage] \t]
}
close $stream
if {[llength $unknown]} {
    puts "FAIL power groups: no Liberty cell for [lsort -unique $unknown]"
    exit 1
}

# ---- Timer's own groups -----------------------------------------------------
puts "power groups: report_power of this session"
report_power -digits 6
