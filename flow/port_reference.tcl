# ----------------------------------------------------------------------------
# port_reference.tcl: output budgets timed as sign-off times them
# ----------------------------------------------------------------------------

# The constraints time each output port from a reference register's clock
# arrival (-reference_pin). Sign-off's timer counts setup from that
# register's late arrival and hold from its early one, with no credit for
# the clock path shared with the launching register. The router's timer
# takes the early arrival for setup and the late one for hold, gives that
# credit and picks its register before the parasitics are read, so it read
# the host outputs 30 to 44 ps below sign-off at SS. Each output budget is
# set again against its clock alone, less the registers' mean arrival as
# sign-off takes it (late at the slow corner for -max, early at the fast
# corner for -min), and again whenever the parasitics change. Inputs keep
# their budgets, since one value serves both corners of the session and an
# input delay from the slow corner's arrival fails setup at the fast one.

source flow/clock_arrival.tcl

namespace eval port_reference {
    variable budgets {}
}

proc port_reference::mean {clock side} {
    set scene [expr {$side eq "max" ? "slow" : "fast"}]
    set pins [register_clock_pins $clock]
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "no rising $clock arrival at $pin"
        }
        set sum [expr {$sum + ($side eq "max" ? $late : $early)}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Output delays with a reference pin, as the timer holds them
proc port_reference::read_budgets {} {
    variable budgets
    set file $::env(RESULTS_DIR)/port_reference.sdc
    write_sdc -no_timestamp $file
    set handle [open $file]
    set found {}
    foreach line [split [read $handle] \n] {
        if {![string match "set_output_delay *-reference_pin *" $line]} continue
        if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-(max|min) -add_delay -reference_pin \[get_pins \{.+\}\] \[get_ports \{(.+)\}\]$} \
                  $line -> value clock edges side port] || [string match *-clock_fall* $edges]} {
            close $handle
            error "output delay not understood: $line"
        }
        lappend found [list $port $clock [string trim $edges] $side $value]
    }
    close $handle
    if {[llength $found]} {
        set budgets $found
    }
    return [llength $found]
}

# Only where the layout sets PORT_BUDGETS_AS_SIGNOFF to 1
proc output_budgets_as_signoff {} {
    if {![info exists ::env(PORT_BUDGETS_AS_SIGNOFF)] || $::env(PORT_BUDGETS_AS_SIGNOFF) ne "1"} {
        return
    }
    port_reference::read_budgets
    if {![llength $::port_reference::budgets]} {
        return
    }

    set arrivals {}
    set cleared {}
    foreach budget $::port_reference::budgets {
        lassign $budget port clock edges side value
        if {![dict exists $arrivals $clock,$side]} {
            dict set arrivals $clock,$side [port_reference::mean $clock $side]
        }

        # The router's timer keeps a delay with a reference pin beside one
        # without, so the port's delays on the clock are removed first.
        if {![dict exists $cleared $port,$clock]} {
            unset_output_delay -clock $clock [get_ports $port]
            dict set cleared $port,$clock 1
        }
        set_output_delay [expr {$value - [dict get $arrivals $clock,$side]}] -clock $clock {*}$edges -$side -add_delay \
            [get_ports $port]
    }

    set left [port_reference::read_budgets]
    if {$left} {
        error "$left output delays still have a reference pin"
    }
    dict for {key time} $arrivals {
        lassign [split $key ,] clock side
        puts [format "output budgets: %s mean %s arrival %.1f ps" $clock [expr {$side eq "max" ? "late" : "early"}] $time]
    }
}
