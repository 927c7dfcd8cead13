# ============================================================================
# views_model.tcl : port slack of one timing model with its hand-off SDC
# ============================================================================

# VIEWS_LIB is the model, VIEWS_SDC the hand-off SDC of its mode and CORNER
# its corner. VIEWS_PORTS receives the slack of every port, and VIEWS_GROUPS,
# if set, each interface group's worst.
source flow/config.tcl
source $::env(FLOW_DIR)/0_setup/platform.tcl
source flow/views_groups.tcl
source flow/views_ports.tcl
set corner $::env(CORNER)
set model_lib $::env(VIEWS_LIB)

# ---- Libraries -------------------------------------------------------------
# Besides the model, only the SDC's driving cell is needed.
if {$corner eq "slow"} {
    set driver_lib [lsearch -inline $cell_libs *INVBUF_LVT_SS*]
} elseif {$corner eq "fast"} {
    set driver_lib [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_*] 0]
} else {
    error "views_model: corner $corner"
}
read_liberty $driver_lib
read_liberty $model_lib
set channel [open $model_lib]
set head [read $channel 20000]
close $channel
if {![regexp {\n\s*library\s*\(\s*"?(\w+)"?\s*\)} $head -> library]} { error "views_model: no library name in $model_lib" }

# ---- Top level -------------------------------------------------------------
# The model is linked under a top of its own ports, so that the SDC's port
# commands reach it as they would reach the block.
set ports {}
set declarations {}
set connections {}
foreach pin [get_lib_pins $library/nqe/*] {
    if {[$pin is_bus_bit] || [get_property $pin direction] ni {input output}} continue
    set name [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
        set bits [lmap bit [get_lib_pins $library/nqe/$name\[*\]] { regsub {.*\[(\d+)\]$} [get_name $bit] {\1} }]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports $name
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections ".$name\($name\)"
}
set top [file rootname $::env(VIEWS_PORTS)]_top.v
set channel [open $top w]
puts $channel "module nqe_top ([join $ports {, }]);\n[join $declarations \n]\n  nqe block ([join $connections {, }]);\nendmodule"
close $channel
read_verilog $top
link_design nqe_top

# ---- Constraints -----------------------------------------------------------
set nqe_corner $corner
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views_model: [file tail $model_lib] ($library) with [llength $ports] ports and buses,\
    [file tail $::env(VIEWS_SDC)], reference $reference_pin at $early to $late ps"

# ---- Ports -----------------------------------------------------------------
write_port_slack $::env(VIEWS_PORTS)
if {[info exists ::env(VIEWS_GROUPS)]} { write_group_slack $::env(VIEWS_GROUPS) }
