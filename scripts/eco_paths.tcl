# ----------------------------------------------------------------------------
# eco_paths.tcl: worst paths through the new cells' outputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

# New cells, one a line, a second word (the master) ignored. Timing names a
# cell without the escapes that the DEF and the database keep, so u_x\[3\]
# is looked up as u_x[3].
set cells {}
set file [open $::env(ECO_CELLS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)} $line -> name]} {
        set cell [get_cells -quiet [list [string map {\\ {}} $name]]]
        if {![llength $cell]} {
            error "new cell $name is not in $::env(REPORT_DEF)"
        }
        lappend cells $cell
    }
}
close $file
if {![llength $cells]} {
    error "$::env(ECO_CELLS) lists no cells"
}

# Outputs that drive a load or a port. A clock gate's output lies on the
# clock network, where no data path passes, so it is counted apart.
set outputs {}
set clock_outputs 0
foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || !([llength [get_pins -of_objects $net -filter "direction == input"]]
                                 || [llength [get_ports -quiet -of_objects $net]])} {
            continue
        }
        if {[llength [get_property $pin clocks]]} {
            incr clock_outputs
        } else {
            lappend outputs $pin
        }
    }
}
if {![llength $outputs]} {
    error "no new cell output drives a data load"
}
puts "new cells: [llength $cells], outputs with a load: [llength $outputs], on the clock network: $clock_outputs"

set kind [expr {$::env(ECO_PATH_DELAY) eq "max" ? "setup" : "hold"}]

puts "\nWorst $kind path through a new cell output"
report_checks -through $outputs -path_delay $::env(ECO_PATH_DELAY) -format full_clock_expanded -digits 1 \
    -fields {cap slew}

# Worst slack through each output from the pin's own slack, and the path
# found again for the rows listed only
set slack_property [expr {$::env(ECO_PATH_DELAY) eq "max" ? "slack_max" : "slack_min"}]
set rows {}
set untimed 0
foreach pin $outputs {
    set slack [get_property $pin $slack_property]
    if {[string is double -strict $slack] && abs($slack) < 1e29} {
        lappend rows [list $slack $pin]
    } else {
        incr untimed
    }
}
set listed [expr {[info exists ::env(ECO_PATH_ROWS)] ? $::env(ECO_PATH_ROWS) : 10}]
set listed [expr {min($listed, [llength $rows])}]
puts "\nWorst $kind slack through each new cell output (ps), worst $listed of [llength $rows] ($untimed without a path)"
foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$listed - 1}]] {
    lassign $row slack pin
    set path [find_timing_paths -through $pin -path_delay $::env(ECO_PATH_DELAY)]
    set endpoint [expr {[llength $path] ? [get_full_name [get_property [lindex $path 0] endpoint]] : "-"}]
    puts [format "  %8.1f  %-40s  %s" $slack [get_full_name $pin] $endpoint]
}
