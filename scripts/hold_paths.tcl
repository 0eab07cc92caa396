# ----------------------------------------------------------------------------
# hold_paths.tcl: endpoint class of each hold buffer's worst path
# ----------------------------------------------------------------------------

set buffers {}
foreach inst [get_cells hold*] {
    lappend buffers [get_full_name $inst]
}

source [file join [file dirname [info script]] path_class.tcl]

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
if {[llength $inputs]} {
    foreach path [find_timing_paths -through $inputs -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
        take_path $path
    }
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
