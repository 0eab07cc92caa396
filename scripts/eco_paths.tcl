# ----------------------------------------------------------------------------
# eco_paths.tcl: worst paths through the spares in use
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

# A spare gate is in use once its output drives a load, a spare flop once
# its D leaves the tie net (its QN always drives the next scan input)
set used {}
foreach cell [get_cells spare_*] {
    set name [get_property $cell full_name]
    if {[string match *_tielo $name]} {
        continue
    }
    set data [get_pins -quiet $name/D]
    if {[llength $data] && [string match spare_*_low [get_full_name [get_nets -of_objects $data]]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -of_objects $pin]
        if {[llength $net] && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
            lappend used $pin
        }
    }
}
if {![llength $used]} {
    error "no spare cell in use"
}
puts "spare outputs in use: [llength $used]"

set kind [expr {$::env(ECO_PATH_DELAY) eq "max" ? "setup" : "hold"}]

puts "\nWorst $kind path through a spare in use"
report_checks -through $used -path_delay $::env(ECO_PATH_DELAY) -format full_clock_expanded -digits 1 \
    -fields {cap slew}

# Worst slack through each spare output, the worst ten
set rows {}
foreach pin $used {
    set paths [find_timing_paths -through $pin -path_delay $::env(ECO_PATH_DELAY)]
    if {[llength $paths]} {
        lappend rows [list [get_property [lindex $paths 0] slack] [get_full_name $pin] \
                           [get_full_name [get_property [lindex $paths 0] endpoint]]]
    }
}
puts "\nWorst $kind slack through each spare output (ps), worst ten of [llength $rows]"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack pin endpoint
    puts [format "  %8.1f  %-24s  %s" $slack $pin $endpoint]
}
