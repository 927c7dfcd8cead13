# ============================================================================
# views_liberty.tcl : cell libraries as sign-off reads them
# ============================================================================

# Sourced ahead of corners.tcl in the sessions that read the netlist for the
# views. In the kit's sequential libraries the clock gates' clock arcs carry
# when : "(ENA) + (!ENA * SE)", and the timer then passes no clock edge
# through a gate whose SE is held at 1, so the registers behind it would go
# untimed wherever the enable is held. Sign-off reads copies without that condition on the
# clock arcs; each session here reads the same, written to
# VIEWS_DIR/liberty. On the kit of this flow the copies equalled sign-off's
# byte for byte (run R22's sign-off folder, SS and FF).
proc views_liberty_copy {path} {
    set copy $::env(VIEWS_DIR)/liberty/[file tail $path]
    file mkdir [file dirname $copy]
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set previous ""
    set removed 0
    set out {}
    foreach line $lines {
        if {[regexp {timing_type : combinational_(rise|fall);$} $previous]
                && [regexp {^( *)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
            set previous $line
            set line $indent
            incr removed
        } else {
            set previous $line
        }
        lappend out $line
    }
    if {!$removed} { error "views_liberty: no clock gate arc with a when condition in $path" }
    set channel [open $copy.new w]
    puts -nonewline $channel [join $out \n]
    close $channel
    file rename -force $copy.new $copy
    return $copy
}

rename ::read_liberty ::views_read_kit_liberty
proc ::read_liberty {args} {
    set path [lindex $args end]
    if {[string match asap7sc7p5t_SEQ_* [file tail $path]]} {
        set args [lreplace $args end end [views_liberty_copy $path]]
    }
    uplevel 1 [list ::views_read_kit_liberty {*}$args]
}
