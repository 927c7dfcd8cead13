# ============================================================================
# views_ports.tcl : worst slack at every port, for setup and hold
# ============================================================================

# Each line is: port, check (input_setup, input_hold, output_setup or
# output_hold) and the slack in ps of the worst path that starts (input) or
# ends (output) at the port. A port whose check times no path gets no line,
# and neither do the clock port and an input that reaches no endpoint.
#
# The slack is the timer's slack at the port pin, which is the worst over
# the paths through it. On run R22's database it equalled the slack of the
# worst path from or to the port found by path search, reconvergence credit
# included, within 0.001 ps at every port tried. The group totals that
# views_groups.tcl finds by path search are compared with these here, so a
# session in which the two part stops.
proc write_port_slack {path} {
    global port_groups
    set found [dict create]
    set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
    foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
        foreach port $ports {
            if {$direction eq "input" && [get_full_name $port] in $clocks} continue
            set name [get_full_name $port]
            # An unread input still gets a required time at its own pin
            # (hrd_last: -774 ps on R22's database), so it is passed over.
            if {$direction eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat]]} continue
            foreach {check side} {setup max hold min} {
                set slack [get_property $port slack_$side]
                if {$slack in {INF -INF}} continue
                dict set found [list $name ${direction}_$check] $slack
            }
        }
    }

    # Each group's worst by path search against the worst of its ports
    dict for {group names} $port_groups {
        lassign $names input_name output_name
        upvar #0 $input_name inputs $output_name outputs
        foreach {check side direction ports} [list \
                input_setup max from $inputs input_hold min from $inputs \
                output_setup max to $outputs output_hold min to $outputs] {
            set searched [worst_port_slack $side $direction $ports]
            set worst ""
            foreach port $ports {
                set key [list [get_full_name $port] $check]
                if {[dict exists $found $key] && ($worst eq "" || [dict get $found $key] < $worst)} {
                    set worst [dict get $found $key]
                }
            }
            set listed [expr {$worst eq "" ? "-" : [format %.3f $worst]}]
            if {($listed eq "-") != ($searched eq "-")
                || ($listed ne "-" && abs($listed - $searched) > 0.06)} {
                error "views_ports: $group $check is $searched ps by path search and $listed ps at the ports"
            }
        }
    }

    set channel [open $path w]
    foreach key [lsort [dict keys $found]] {
        puts $channel [format "%s %s %.3f" {*}$key [dict get $found $key]]
    }
    close $channel
    puts "views_ports: [dict size $found] port checks in [file tail $path]"
}
