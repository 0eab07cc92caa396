# ----------------------------------------------------------------------------
# power_breakdown.tcl: where the workload power of the final layout goes
# ----------------------------------------------------------------------------

# Reads the power check's three windows (full, quarter, idle) on the final
# layout, with the same libraries, corner, constraints and extraction as
# the power check, and writes to BREAKDOWN_OUT:
#   - power by unit and cell class in each window;
#   - the clock tree by level (buffers and gates counted from the root);
#   - at full load, each register group (instance names without their
#     indices): flops, power, clock edges a line and data changes a clock
#     edge, and the flop writes a line by unit;
#   - each clock gate: its enable's duty, the flops below it and how often
#     their data change, the tree buffers between it and its flops and the
#     distance from the gate to them;
#   - the flops behind no gate, by register group.
# The figures are the timer's instance powers, which add up to the power
# check's totals; the script fails if they do not.

package require json

set windows   $::env(POWER_WINDOWS)
set period_ns $::env(POWER_PERIOD_NS)

source [file join [file dirname [info script]] power_libraries.tcl]

# The DEF gives the same cells and nets as the power check's netlist, with
# their places
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

source [file join [file dirname [info script]] cell_classes.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Units, from the unit picture's labels
# ----------------------------------------------------------------------------

set cell_units {}
set handle [open $::env(POWER_CELL_UNITS)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
        dict set cell_units [string map {\\ {}} [lindex $line 0]] [lindex $line 1]
    }
}
close $handle
if {![dict size $cell_units]} {
    error "no cell units in $::env(POWER_CELL_UNITS)"
}

proc cell_unit {name} {
    set name [string map {\\ {}} $name]
    if {![dict exists $::cell_units $name]} {
        error "no unit for $name"
    }
    return [dict get $::cell_units $name]
}

# Register group: the instance name without its indices and cell suffix
proc register_group {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_.*$} $name {} name
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub -all {_[0-9]+_} $name {_N_} name
    return $name
}

# ----------------------------------------------------------------------------
# Clock tree: each cell's driver on the clock network and its level
# ----------------------------------------------------------------------------

set clock_pin_set {}
foreach pin $clock_pins {
    dict set clock_pin_set [get_full_name $pin] 1
}

# The clock input of a clock-network cell or a flop
proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[dict exists $::clock_pin_set [get_full_name $pin]]} {
            return $pin
        }
    }
    return {}
}

# The cell that drives a pin's net, or {} for a port
proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $driver]
    }
    return {}
}

proc is_gate {cell} {
    return [string match ICG* [get_property $cell ref_name]]
}

# Level from the root (1 for a cell driven by a clock port) and the nearest
# gate above each clock-network cell
set level {}
set gate_above {}
proc clock_cell_info {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::level $name]} {
        return
    }
    set input [clock_input $cell]
    set driver [expr {$input eq "" ? {} : [driver_cell $input]}]
    if {$driver eq "" || ![dict exists $::clock_cells [get_full_name $driver]]} {
        dict set ::level $name 1
        dict set ::gate_above $name {}
        return
    }
    set driver_name [get_full_name $driver]
    clock_cell_info $driver
    dict set ::level $name [expr {[dict get $::level $driver_name] + 1}]
    if {[is_gate $driver]} {
        dict set ::gate_above $name $driver_name
    } else {
        dict set ::gate_above $name [dict get $::gate_above $driver_name]
    }
}
foreach cell [dict get $class_cells clock_tree] {
    clock_cell_info $cell
}

# Each flop's gate (or none) and the clock-network cell that drives it
set flop_gate {}
set flop_driver {}
foreach cell [dict get $class_cells flops] {
    set name [get_full_name $cell]
    set input [clock_input $cell]
    set driver [expr {$input eq "" ? {} : [driver_cell $input]}]
    if {$driver eq "" || ![dict exists $clock_cells [get_full_name $driver]]} {
        dict set flop_gate $name {}
        dict set flop_driver $name {}
        continue
    }
    set driver_name [get_full_name $driver]
    dict set flop_driver $name $driver_name
    if {[is_gate $driver]} {
        dict set flop_gate $name $driver_name
    } else {
        dict set flop_gate $name [dict get $gate_above $driver_name]
    }
}

# The database spells brackets in names escaped
proc location {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "no placed instance $name"
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Power of every cell in a window
# ----------------------------------------------------------------------------

proc activity_of {pin} {
    lassign [get_property $pin activity] density duty origin
    return [list $density $duty]
}

set output [open $::env(BREAKDOWN_OUT) w]
# Adds to a number in a dict, starting from 0
proc add {dictName key value} {
    upvar $dictName d
    if {[dict exists $d $key]} {
        dict set d $key [expr {[dict get $d $key] + $value}]
    } else {
        dict set d $key $value
    }
}

proc say {text} {
    puts $::output $text
    puts $text
}

set units [lsort -unique [dict values $cell_units]]
foreach window {full quarter idle} {
    read_vcd -scope $::env(POWER_SCOPE) $windows/$window.vcd
    report_power -digits 6 -format json > $windows/$window.breakdown_power.json
    set handle [open $windows/$window.breakdown_power.json]
    set groups [json::json2dict [read $handle]]
    close $handle
    set total [expr {1e3 * ([dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total])}]

    set scene [sta::cmd_scene]
    set table {}
    set power {}
    set sum 0.0
    foreach class $cell_classes {
        foreach cell [dict get $class_cells $class] {
            set name [get_full_name $cell]
            set mw [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
            dict set power $name $mw
            add table "[cell_unit $name],$class" $mw
            set sum [expr {$sum + $mw}]
        }
    }
    if {abs($sum - $total) > 0.01} {
        error [format "%s: the cells add up to %.4f mW, the standard cells to %.4f mW" $window $sum $total]
    }
    dict set totals $window $total

    say ""
    say [format "== %s window: %.4f mW standard cells (TT), by unit and class (mW)" $window $total]
    set header [format "%-12s" unit]
    foreach class $cell_classes {
        append header [format " %13s" $class]
    }
    say "$header         total"
    set used_units {}
    foreach unit $units {
        set row [format "%-12s" $unit]
        set unit_sum 0.0
        foreach class $cell_classes {
            set mw [expr {[dict exists $table "$unit,$class"] ? [dict get $table "$unit,$class"] : 0.0}]
            append row [format " %13.4f" $mw]
            set unit_sum [expr {$unit_sum + $mw}]
        }
        if {$unit_sum == 0.0 && ![string match *SRAM* $unit]} {
            if {![llength [lsearch -all [dict keys $table] "$unit,*"]]} continue
        }
        say [format "%s %13.4f" $row $unit_sum]
        dict set unit_totals $window $unit $unit_sum
    }
    set row [format "%-12s" total]
    foreach class $cell_classes {
        set class_sum 0.0
        foreach unit $units {
            if {[dict exists $table "$unit,$class"]} {
                set class_sum [expr {$class_sum + [dict get $table "$unit,$class"]}]
            }
        }
        append row [format " %13.4f" $class_sum]
    }
    say [format "%s %13.4f" $row $sum]

    # Clock tree by level, and gates apart from buffers
    say ""
    say "-- $window: clock tree by level from the root (level 1 is driven by a clock port)"
    say [format "%-6s %7s %7s %10s %10s" level buffers gates buffer_mW gate_mW]
    set by_level {}
    foreach cell [dict get $class_cells clock_tree] {
        set name [get_full_name $cell]
        set kind [expr {[is_gate $cell] ? "gate" : "buffer"}]
        set key "[dict get $level $name],$kind"
        add by_level "$key,count" 1
        add by_level "$key,mw" [dict get $power $name]
    }
    set max_level [tcl::mathfunc::max {*}[dict values $level]]
    for {set l 1} {$l <= $max_level} {incr l} {
        set counts {}
        foreach kind {buffer gate} {
            lappend counts [expr {[dict exists $by_level "$l,$kind,count"] ? [dict get $by_level "$l,$kind,count"] : 0}]
            lappend counts [expr {[dict exists $by_level "$l,$kind,mw"] ? [dict get $by_level "$l,$kind,mw"] : 0.0}]
        }
        say [format "%-6d %7d %7d %10.4f %10.4f" $l [lindex $counts 0] [lindex $counts 2] [lindex $counts 1] [lindex $counts 3]]
    }
    if {$window ne "full"} continue

    # Clock-network cells by level and master, and the sinks each drives
    say ""
    say "-- clock-network cells by level and master (sinks: clock pins of flops, gates and SRAMs driven)"
    set by_master {}
    foreach cell [dict get $class_cells clock_tree] {
        set name [get_full_name $cell]
        set key "[dict get $level $name] [get_property $cell ref_name]"
        add by_master "$key,count" 1
        add by_master "$key,mw" [dict get $power $name]
    }
    foreach key [lsort -dictionary [lsort -unique [lmap entry [dict keys $by_master] {lindex [split $entry ,] 0}]]] {
        say [format "%-6s %-28s %6d %10.4f mW" [lindex $key 0] [lindex $key 1] [dict get $by_master "$key,count"] [dict get $by_master "$key,mw"]]
    }

    # ------------------------------------------------------------------------
    # Full load: register groups
    # ------------------------------------------------------------------------

    # Clock edges a line: rising edges in two cycles; data changes: output
    # transitions over clock edges
    set line_s [expr {2.0 * $period_ns * 1e-9}]
    set group_data {}
    foreach cell [dict get $class_cells flops] {
        set name [get_full_name $cell]
        set group [register_group $name]
        set clock_density [lindex [activity_of [clock_input $cell]] 0]
        set out_density 0.0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set out_density [expr {max($out_density, [lindex [activity_of $pin] 0])}]
        }
        set edges [expr {$clock_density / 2.0 * $line_s}]
        set changes [expr {$out_density * $line_s}]
        dict set flop_edges $name $edges
        dict set flop_changes $name $changes
        foreach {key value} [list count 1 mw [dict get $power $name] edges $edges changes $changes] {
            if {![dict exists $group_data $group $key]} {
                dict set group_data $group $key $value
            } else {
                dict set group_data $group $key [expr {[dict get $group_data $group $key] + $value}]
            }
        }
        dict set group_data $group unit [cell_unit $name]
        dict set group_data $group gated [expr {[dict get $flop_gate $name] ne ""}]
    }

    say ""
    say "-- full: register groups by power (a line is two cycles; edges and changes are means per flop)"
    say [format "%-72s %-11s %5s %6s %8s %8s %8s %6s" group unit gated flops mW edges/ln changes chg/edge]
    set ranked [lsort -real -decreasing -index 1 [lmap group [dict keys $group_data] {
        list $group [dict get $group_data $group mw]
    }]]
    foreach entry $ranked {
        set group [lindex $entry 0]
        set count [dict get $group_data $group count]
        set edges [expr {[dict get $group_data $group edges] / $count}]
        set changes [expr {[dict get $group_data $group changes] / $count}]
        say [format "%-72s %-11s %5s %6d %8.4f %8.3f %8.3f %6.3f" $group [dict get $group_data $group unit] \
                 [expr {[dict get $group_data $group gated] ? "yes" : "no"}] $count [dict get $group_data $group mw] \
                 $edges $changes [expr {$edges > 0 ? $changes / $edges : 0.0}]]
    }

    # Flop writes a line by unit: clock edges at flops over a line's 1,024
    # data bits
    say ""
    say "-- full: flop clock edges a line by unit, and per data bit of a line (1,024 bits)"
    set unit_edges {}
    foreach name [dict keys $flop_edges] {
        add unit_edges [cell_unit $name] [dict get $flop_edges $name]
    }
    set all_edges 0.0
    foreach unit [lsort [dict keys $unit_edges]] {
        set edges [dict get $unit_edges $unit]
        set all_edges [expr {$all_edges + $edges}]
        say [format "%-12s %10.1f edges a line %7.2f per data bit" $unit $edges [expr {$edges / 1024.0}]]
    }
    say [format "%-12s %10.1f edges a line %7.2f per data bit" total $all_edges [expr {$all_edges / 1024.0}]]

    # ------------------------------------------------------------------------
    # Full load: clock gates
    # ------------------------------------------------------------------------

    set gate_flops {}
    dict for {name gate} $flop_gate {
        dict lappend gate_flops $gate $name
    }
    set gate_buffers {}
    foreach cell [dict get $class_cells clock_tree] {
        set name [get_full_name $cell]
        if {[is_gate $cell]} continue
        set gate [dict get $gate_above $name]
        if {$gate ne ""} {
            dict lappend gate_buffers $gate $name
        }
    }
    say ""
    say "-- full: clock gates (duty: enable high; chg/edge: data changes a clock edge below it)"
    say [format "%-64s %-11s %6s %6s %8s %4s %8s %8s %8s" gate unit duty flops chg/edge bufs tree_mW mean_um max_um]
    set gate_rows {}
    foreach cell [dict get $class_cells clock_tree] {
        if {![is_gate $cell]} continue
        set name [get_full_name $cell]
        set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
        set duty [lindex [activity_of $enable] 1]
        set flops [expr {[dict exists $gate_flops $name] ? [dict get $gate_flops $name] : {}}]
        set buffers [expr {[dict exists $gate_buffers $name] ? [dict get $gate_buffers $name] : {}}]
        set edges 0.0
        set changes 0.0
        set distances {}
        lassign [location $name] gx gy
        foreach flop $flops {
            set edges [expr {$edges + [dict get $flop_edges $flop]}]
            set changes [expr {$changes + [dict get $flop_changes $flop]}]
            lassign [location $flop] fx fy
            lappend distances [expr {abs($fx - $gx) + abs($fy - $gy)}]
        }
        set tree_mw [dict get $power $name]
        foreach buffer $buffers {
            set tree_mw [expr {$tree_mw + [dict get $power $buffer]}]
        }
        set mean [expr {[llength $distances] ? [tcl::mathop::+ 0.0 {*}$distances] / [llength $distances] : 0.0}]
        set max [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
        lappend gate_rows [list $name [cell_unit $name] $duty [llength $flops] \
                               [expr {$edges > 0 ? $changes / $edges : 0.0}] [llength $buffers] $tree_mw $mean $max]
    }
    foreach row [lsort -real -decreasing -index 6 $gate_rows] {
        say [format "%-64s %-11s %6.3f %6d %8.3f %4d %8.4f %8.1f %8.1f" {*}$row]
    }

    # ------------------------------------------------------------------------
    # Flops behind no gate
    # ------------------------------------------------------------------------

    set ungated {}
    dict for {name gate} $flop_gate {
        if {$gate eq ""} {
            dict incr ungated [register_group $name]
        }
    }
    say ""
    say [format "-- flops behind no gate: %d" [tcl::mathop::+ 0 {*}[dict values $ungated]]]
    foreach group [lsort [dict keys $ungated]] {
        say [format "%6d %s" [dict get $ungated $group] $group]
    }
}
close $output
