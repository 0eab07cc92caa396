# ----------------------------------------------------------------------------
# ready_endpoints.tcl: every endpoint that host_rd_ready reaches, at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

# Worst path to each endpoint in the fan-out of the port
set paths [find_timing_paths -from [get_ports host_rd_ready] -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1]
if {![llength $paths]} {
    error "no timed path from host_rd_ready"
}

set rows {}
set gate_enables 0
foreach path $paths {
    set pin  [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set kind output
    } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set kind "$cell/[get_property $pin lib_pin_name]"
        if {[string match ICG* $cell]} {
            incr gate_enables
        }
    }
    regsub {\[[0-9]+\]} [regsub {\$_.*$} $name ""] {[*]} group
    lappend rows [list [get_property $path slack] $group $kind $name]
}

# One line a register group, with its count and worst slack
set groups [dict create]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack group kind name
    if {[dict exists $groups $group]} {
        dict with groups $group {
            incr count
        }
    } else {
        dict set groups $group [dict create count 1 worst $slack kind $kind]
    }
}

puts [format "Endpoints reached from host_rd_ready: %d, clock gate enables among them: %d" [llength $rows] $gate_enables]
puts ""
puts [format "%-60s %6s %9s  %s" Endpoints Count "Worst ps" "Cell/pin of the worst"]
dict for {group values} $groups {
    puts [format "%-60s %6d %9.1f  %s" $group [dict get $values count] [dict get $values worst] [dict get $values kind]]
}
if {$gate_enables} {
    puts "FAIL host_rd_ready reaches $gate_enables clock gate enables"
    exit 1
}
puts "PASS host_rd_ready reaches no clock gate enable"
