# ----------------------------------------------------------------------------
# slvt_slack.tcl: setup slack of SLVT cells taken back to LVT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

set goal   $::env(SLVT_GOAL)
set margin $::env(SLVT_MARGIN)

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# From the unit picture's labels, 'cell unit' a line
set cell_units {}
set handle [open $::env(SLVT_CELL_UNITS)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        dict set cell_units [string map {\\ {}} [lindex $line 0]] [lindex $line 1]
    }
}
close $handle
if {![dict size $cell_units]} {
    error "no cell units in $::env(SLVT_CELL_UNITS)"
}

# ----------------------------------------------------------------------------
# SLVT cells and their LVT twins
# ----------------------------------------------------------------------------

set cells {}
set twin {}
set original {}
set unit_of {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_SL $master]} continue
    if {[get_property $cell liberty_cell] in {NULL {}}} continue
    set name [get_full_name $cell]
    set lvt [get_lib_cells -quiet */[string range $master 0 end-2]L]
    if {![llength $lvt]} {
        error "no LVT twin of $master"
    }
    if {![dict exists $cell_units [string map {\\ {}} $name]]} {
        error "no unit for $name"
    }
    lappend cells $name
    dict set original $name [lindex [get_lib_cells */$master] 0]
    dict set twin $name [lindex $lvt 0]
    dict set unit_of $name [dict get $cell_units [string map {\\ {}} $name]]
}
if {![llength $cells]} {
    error "no SLVT cells found"
}
puts "SLVT cells: [llength $cells]"

# Worst setup slack of the paths through a cell: the least over its pins,
# so that a register counts both the paths into it and out of it
set cell_pins {}
foreach name $cells {
    dict set cell_pins $name [get_pins -of_objects [get_cells $name] -filter "direction == input || direction == output"]
}

proc cell_slack {name} {
    global cell_pins
    set worst 1e6
    foreach pin [dict get $cell_pins $name] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc design_slack {} {
    get_property [lindex [find_timing_paths -path_delay max] 0] slack
}

proc swap {names to} {
    global twin original
    foreach name $names {
        replace_cell [get_cells $name] [dict get [set $to] $name]
    }
}

# ----------------------------------------------------------------------------
# Before, all swapped, and each unit swapped alone
# ----------------------------------------------------------------------------

set before {}
foreach name $cells {
    dict set before $name [cell_slack $name]
}
set design_before [design_slack]

swap $cells twin
set all_swapped {}
foreach name $cells {
    dict set all_swapped $name [cell_slack $name]
}
set design_all [design_slack]
swap $cells original

# Every unit swapped alone must leave the design's slack as it was after
# it is swapped back
set units [lsort -unique [dict values $unit_of]]
set unit_swapped {}
set design_unit {}
foreach unit $units {
    set names [dict keys [dict filter $unit_of value $unit]]
    swap $names twin
    foreach name $names {
        dict set unit_swapped $name [cell_slack $name]
    }
    dict set design_unit $unit [design_slack]
    swap $names original
    set now [design_slack]
    if {abs($now - $design_before) > 0.01} {
        error [format "%s: design slack %.3f once swapped back, %.3f before" $unit $now $design_before]
    }
}

# ----------------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------------

set output [open $::env(SLVT_OUT) w]
puts $output [format "%-60s %-24s %-12s %8s %8s %8s" Cell Master Unit Before "All LVT" "Unit LVT"]
foreach name $cells {
    puts $output [format "%-60s %-24s %-12s %8.1f %8.1f %8.1f" $name [get_name [dict get $original $name]] \
                      [dict get $unit_of $name] [dict get $before $name] [dict get $all_swapped $name] \
                      [dict get $unit_swapped $name]]
}
close $output

# ----------------------------------------------------------------------------
# Summary by unit
# ----------------------------------------------------------------------------

proc count_at_least {values floor} {
    set count 0
    foreach value $values {
        if {$value >= $floor} {
            incr count
        }
    }
    return $count
}

puts "\nSLVT cells by unit at SS, setup slack in ps (worst over the unit's cells; design: the whole block's worst)"
set row "%-12s %6s %8s | %8s %6s %6s | %8s %6s %6s %8s"
puts [format $row "" "" "" "All LVT" "" "" "Unit LVT" "" "" ""]
puts [format $row Unit Cells Before Worst ">=$goal" ">=$margin" Worst ">=$goal" ">=$margin" Design]
set row "%-12s %6d %8.1f | %8.1f %6d %6d | %8.1f %6d %6d %8s"
foreach unit $units {
    set names [dict keys [dict filter $unit_of value $unit]]
    set first [lmap name $names {dict get $before $name}]
    set all   [lmap name $names {dict get $all_swapped $name}]
    set alone [lmap name $names {dict get $unit_swapped $name}]
    puts [format $row $unit [llength $names] [tcl::mathfunc::min {*}$first] \
              [tcl::mathfunc::min {*}$all] [count_at_least $all $goal] [count_at_least $all $margin] \
              [tcl::mathfunc::min {*}$alone] [count_at_least $alone $goal] [count_at_least $alone $margin] \
              [format %.1f [dict get $design_unit $unit]]]
}
set first [dict values $before]
set all   [dict values $all_swapped]
set alone [dict values $unit_swapped]
puts [format $row total [llength $cells] [tcl::mathfunc::min {*}$first] \
          [tcl::mathfunc::min {*}$all] [count_at_least $all $goal] [count_at_least $all $margin] \
          [tcl::mathfunc::min {*}$alone] [count_at_least $alone $goal] [count_at_least $alone $margin] \
          [format %.1f $design_all]]
puts [format "design worst setup slack: %.1f ps as built, %.1f ps with every SLVT cell at LVT" $design_before $design_all]

# Histogram of the slack through each cell with every SLVT cell at LVT
set edges [list 0 10 $goal $margin 50 100]
set labels {}
set previous ""
foreach edge $edges {
    lappend labels [expr {$previous eq "" ? "<$edge" : "$previous..$edge"}]
    set previous $edge
}
lappend labels ">=$previous"

puts "\nSLVT cells by setup slack through them with every SLVT cell at LVT, ps"
puts [format "%-12s[string repeat { %8s} [llength $labels]]" Unit {*}$labels]
set column_totals [lrepeat [llength $labels] 0]
foreach unit $units {
    set counts [lrepeat [llength $labels] 0]
    foreach name [dict keys [dict filter $unit_of value $unit]] {
        set value [dict get $all_swapped $name]
        set bin 0
        while {$bin < [llength $edges] && $value >= [lindex $edges $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
        lset column_totals $bin [expr {[lindex $column_totals $bin] + 1}]
    }
    puts [format "%-12s[string repeat { %8d} [llength $labels]]" $unit {*}$counts]
}
puts [format "%-12s[string repeat { %8d} [llength $labels]]" total {*}$column_totals]
