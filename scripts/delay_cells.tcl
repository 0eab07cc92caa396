# ----------------------------------------------------------------------------
# delay_cells.tcl: delay cells by class, and hold slack without them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]
source [file join [file dirname [info script]] path_class.tcl]

set target      $::env(DELAY_TARGET)
set port_buffer $::env(DELAY_PORT_BUFFER)
set tolerance   0.01

proc pin_slack {pin} {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
}

proc worst_of {pins} {
    tcl::mathfunc::min 1e6 {*}[lmap pin $pins {pin_slack $pin}]
}

proc cells_where {names key value} {
    global info
    set found {}
    foreach name $names {
        if {[dict get $info $name $key] eq $value} {
            lappend found $name
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Delay cells and the worst hold path through each
# ----------------------------------------------------------------------------

# A delay cell whose input net reaches a port is the port buffer, sized for
# hold at the clock tree stage, and is taken back to the plain port buffer
# rather than out of the netlist.
set block [ord::get_db_block]
set cells {}
foreach cell [get_cells *] {
    if {[regexp {^HB[1-4]xp67_} [get_property $cell ref_name]]} {
        lappend cells [get_full_name $cell]
    }
}
if {![llength $cells]} {
    error "no delay cells found"
}

set info {}
foreach name $cells {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set kind [expr {[llength [$input_net getBTerms]] ? "port" : "hold"}]
    set record [dict create kind $kind master [get_property [get_cells $name] ref_name] class unconstrained \
                    end - through 1e6 own 0 estimate 1e6 alone 1e6 endpoints {}]

    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set input_arrival ""
        set output_arrival ""
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {$pin_name eq "$name/A"} {
                set input_arrival [get_property $point arrival]
            } elseif {$pin_name eq "$name/Y"} {
                set output_arrival [get_property $point arrival]
            }
        }
        set own [expr {$output_arrival - $input_arrival}]
        set slack [get_property $path slack]
        dict set record class    [path_class $path]
        dict set record end      [get_full_name [get_property $path endpoint]]
        dict set record through  $slack
        dict set record own      $own
        dict set record estimate [expr {$slack - $own}]
    }
    dict set record endpoints [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {get_full_name $pin}]
    dict set info $name $record
}
puts "delay cells: [llength $cells]"

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# A hold cell is taken out by moving its loads onto its input net. The
# edits drop the SPEF networks of the nets they touch, so every round of
# edits is undone in reverse order and the SPEF read again, and the cells'
# slack must then come back exactly.
proc take_out {name} {
    global info port_buffer
    if {[dict get $info $name kind] eq "port"} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$port_buffer] 0]
        return [list $name port [dict get $info $name master]]
    }
    set input_net  [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set output_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
    if {[llength [[[ord::get_db_block] findNet $output_net] getBTerms]]} {
        error "$name drives a port, which this edit can't move"
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $output_net]] {
        if {[get_full_name $pin] ne "$name/Y"} {
            lappend loads [get_full_name $pin]
        }
    }
    foreach pin $loads {
        disconnect_pin $output_net [get_pins $pin]
        connect_pin $input_net [get_pins $pin]
    }
    disconnect_pin $input_net [get_pins $name/A]
    return [list $name hold [list $input_net $output_net $loads]]
}

proc put_back {edit} {
    lassign $edit name kind data
    if {$kind eq "port"} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$data] 0]
        return
    }
    lassign $data input_net output_net loads
    connect_pin $input_net [get_pins $name/A]
    foreach pin $loads {
        disconnect_pin $input_net [get_pins $pin]
        connect_pin $output_net [get_pins $pin]
    }
}

# Slack through the cell's place once it is out
proc slack_without {edit} {
    lassign $edit name kind data
    if {$kind eq "port"} {
        return [pin_slack $name/Y]
    }
    return [worst_of [lindex $data 2]]
}

proc undo {edits names} {
    global info tolerance
    foreach edit [lreverse $edits] {
        put_back $edit
    }
    read_spef $::env(REPORT_SPEF)
    foreach name $names {
        set now [pin_slack $name/Y]
        set before [dict get $info $name through]
        if {abs($now - $before) > $tolerance} {
            error [format "%s: hold slack %.3f after the edits were undone, %.3f before" $name $now $before]
        }
    }
}

# ----------------------------------------------------------------------------
# Each cell taken out alone
# ----------------------------------------------------------------------------

set timed {}
foreach name $cells {
    if {[dict get $info $name class] ne "unconstrained"} {
        lappend timed $name
    }
}

# Cells whose fanout endpoints do not meet are taken out in the same round
set rounds {}
set round_ends {}
foreach name $timed {
    set ends [dict get $info $name endpoints]
    set index 0
    while {$index < [llength $rounds]} {
        set used [lindex $round_ends $index]
        set clash 0
        foreach end $ends {
            if {[dict exists $used $end]} {
                set clash 1
                break
            }
        }
        if {!$clash} break
        incr index
    }
    if {$index == [llength $rounds]} {
        lappend rounds {}
        lappend round_ends {}
    }
    set used [lindex $round_ends $index]
    foreach end $ends {
        dict set used $end 1
    }
    lset round_ends $index $used
    lset rounds $index [concat [lindex $rounds $index] [list $name]]
}
puts "cells taken out alone in [llength $rounds] rounds"

foreach round $rounds {
    set edits [lmap name $round {take_out $name}]
    foreach edit $edits {
        dict set info [lindex $edit 0] alone [slack_without $edit]
    }
    undo $edits $round
}

# ----------------------------------------------------------------------------
# Each class's cells taken out together
# ----------------------------------------------------------------------------

set classes [lsort -unique [lmap name $timed {dict get $info $name class}]]
set class_rows {}
foreach class [concat $classes all] {
    set names [expr {$class eq "all" ? $timed : [cells_where $timed class $class]}]
    set ends [lsort -unique [lmap name $names {dict get $info $name end}]]
    set before [worst_of $ends]
    set edits [lmap name $names {take_out $name}]
    set after [worst_of $ends]
    set failing 0
    foreach end $ends {
        if {[pin_slack $end] < $target} {
            incr failing
        }
    }
    undo $edits $names
    dict set class_rows $class [list [llength $ends] $before $after $failing]
}

# ----------------------------------------------------------------------------
# Cell table
# ----------------------------------------------------------------------------

set output [open $::env(DELAY_OUT) w]
puts $output [format "%-14s %-20s %-5s %-14s %8s %8s %8s %8s  %s" Cell Master Kind Class Through Own Estimate Alone Endpoint]
foreach name $cells {
    dict with info $name {
        puts $output [format "%-14s %-20s %-5s %-14s %8.1f %8.1f %8.1f %8.1f  %s" $name $master $kind $class \
                          $through $own $estimate $alone $end]
    }
}
close $output

# ----------------------------------------------------------------------------
# Summary by class
# ----------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return 0
    }
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Rows of the tables: each class, split into port buffers and hold cells
# where it has both
set rows {}
foreach class $classes {
    set names [cells_where $cells class $class]
    set ports [cells_where $names kind port]
    set holds [cells_where $names kind hold]
    if {[llength $ports] && [llength $holds]} {
        dict set rows "$class port" $ports
        dict set rows "$class hold" $holds
    } else {
        dict set rows $class $names
    }
}

puts [format "\nDelay cells by class, hold slack in ps (target %.1f)" $target]
puts "Worst: through the cells as built. Estimate: that less the cell's own delay."
puts "Alone: with the cell taken out alone and the timing updated. Keep: cells whose Alone meets the target."
set row "%-18s %6s %9s %9s %9s %9s %7s"
puts [format $row Class Cells Worst Estimate Alone Median Keep]
set total_keep 0
dict for {label names} $rows {
    set alone [lmap name $names {dict get $info $name alone}]
    set keep 0
    foreach value $alone {
        if {$value >= $target} {
            incr keep
        }
    }
    incr total_keep $keep
    puts [format $row $label [llength $names] \
              [format %.1f [tcl::mathfunc::min {*}[lmap name $names {dict get $info $name through}]]] \
              [format %.1f [tcl::mathfunc::min {*}[lmap name $names {dict get $info $name estimate}]]] \
              [format %.1f [tcl::mathfunc::min {*}$alone]] [format %.1f [median $alone]] $keep]
}
set unconstrained [cells_where $cells class unconstrained]
if {[llength $unconstrained]} {
    puts [format $row unconstrained [llength $unconstrained] - - - - -]
}
puts [format $row total [llength $cells] "" "" "" "" $total_keep]

# Histogram of the slack left when a cell is taken out alone
set edges [list -20 -10 0 $target 5 10 20]
set labels {}
set previous ""
foreach edge $edges {
    lappend labels [expr {$previous eq "" ? "<$edge" : "$previous..$edge"}]
    set previous $edge
}
lappend labels ">=$previous"

puts "\nCells by hold slack left when taken out alone, ps"
puts [format "%-18s[string repeat { %9s} [llength $labels]]" Class {*}$labels]
set column_totals [lrepeat [llength $labels] 0]
dict for {label names} $rows {
    set counts [lrepeat [llength $labels] 0]
    foreach name $names {
        set value [dict get $info $name alone]
        set bin 0
        while {$bin < [llength $edges] && $value >= [lindex $edges $bin]} {
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
        lset column_totals $bin [expr {[lindex $column_totals $bin] + 1}]
    }
    puts [format "%-18s[string repeat { %9d} [llength $labels]]" $label {*}$counts]
}
puts [format "%-18s[string repeat { %9d} [llength $labels]]" total {*}$column_totals]

puts "\nEndpoints with every delay cell of the class taken out, ps"
puts [format "%-18s %9s %9s %9s %9s" Class Endpoints Before Without Failing]
dict for {class row} $class_rows {
    lassign $row count before after failing
    puts [format "%-18s %9d %9.1f %9.1f %9d" $class $count $before $after $failing]
}
