# ----------------------------------------------------------------------------
# hold_classes.tcl: hold buffers counted by the endpoint they serve
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

# ----------------------------------------------------------------------------
# Mean register clock arrival of each clock
# ----------------------------------------------------------------------------

proc clock_pin_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}

set mean_arrival {}
foreach clock {clk reg_clk} {
    set times {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input && is_clock"] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [clock_pin_arrival $clock [get_full_name $pin]]
        if {$time ne ""} {
            lappend times $time
        }
    }
    dict set mean_arrival $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "mean %s register clock arrival %.1f ps over %d registers" $clock [dict get $mean_arrival $clock] [llength $times]]
}

# ----------------------------------------------------------------------------
# Worst hold path through each hold buffer
# ----------------------------------------------------------------------------

# Sets buffers, assigned, endpoints and searched
source [file join [file dirname [info script]] hold_paths.tcl]
if {![llength $buffers]} {
    error "no hold buffers found"
}
puts "hold buffers searched one at a time: $searched"

set classes {}
set output [open $::env(HOLD_OUT) w]
puts $output [format "%-10s %-14s %-48s %-48s %8s" Buffer Class Startpoint Endpoint Slack]
foreach name $buffers {
    lassign [dict get $assigned $name] class start end slack
    dict incr classes $class
    puts $output [format "%-10s %-14s %-48s %-48s %8.1f" $name $class $start $end $slack]
}
close $output

# ----------------------------------------------------------------------------
# Summary, with the capture clock of each class's endpoints
# ----------------------------------------------------------------------------

puts [format "\n%-14s %8s %10s %22s" Class Buffers Endpoints "Capture clock - mean"]
dict for {class count} $classes {
    set offsets {}
    if {[dict exists $endpoints $class]} {
        dict for {end clock} [dict get $endpoints $class] {
            if {[string first / $end] < 0} continue
            set instance [get_cells -of_objects [get_pins $end]]
            set clock_pin [lindex [get_pins -of_objects $instance -filter "is_clock"] 0]
            if {$clock_pin eq ""} continue
            set time [clock_pin_arrival $clock [get_full_name $clock_pin]]
            if {$time ne ""} {
                lappend offsets [expr {$time - [dict get $mean_arrival $clock]}]
            }
        }
    }
    set endpoint_count [expr {[dict exists $endpoints $class] ? [dict size [dict get $endpoints $class]] : 0}]
    if {[llength $offsets]} {
        set offset [format "%.1f ps" [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]]
    } else {
        set offset -
    }
    puts [format "%-14s %8d %10d %22s" $class $count $endpoint_count $offset]
}
puts [format "%-14s %8d" total [llength $buffers]]
