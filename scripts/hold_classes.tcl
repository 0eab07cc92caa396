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

set buffers {}
foreach inst [get_cells hold*] {
    lappend buffers [get_full_name $inst]
}
if {![llength $buffers]} {
    error "no hold buffers found"
}

proc path_class {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    if {[string first / $start] < 0} {
        return input_port
    }
    if {[string first / $end] < 0} {
        return output_port
    }
    if {[get_property [get_cells -of_objects $end_pin] ref_name] eq "fakeregfile_64x64"} {
        return sram_pin
    }
    if {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]} {
        return cross_clock
    }
    if {[get_property $end_pin lib_pin_name] eq "SI"} {
        return scan_chain
    }
    return internal
}

# The worst hold path of every endpoint reached through a hold buffer is
# found in one search, and each hold buffer on it takes that path's class.
# Buffers on no such path are searched one at a time.
set inputs {}
foreach name $buffers {
    lappend inputs [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
}
set assigned {}
set endpoints {}
proc take_path {path} {
    global assigned endpoints
    set class [path_class $path]
    set end [get_full_name [get_property $path endpoint]]
    dict set endpoints $class $end [get_full_name [get_property $path endpoint_clock]]
    set record [list $class [get_full_name [get_property $path startpoint]] $end [get_property $path slack]]
    foreach point [get_property $path points] {
        set instance [file dirname [get_full_name [get_property $point pin]]]
        if {[string match hold* $instance] && ![dict exists $assigned $instance]} {
            dict set assigned $instance $record
        }
    }
}
foreach path [find_timing_paths -through $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    take_path $path
}
set searched 0
foreach name $buffers input $inputs {
    if {[dict exists $assigned $name]} continue
    incr searched
    set paths [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
        take_path [lindex $paths 0]
    }
    if {![dict exists $assigned $name]} {
        dict set assigned $name [list unconstrained - - 0]
    }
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
