# ----------------------------------------------------------------------------
# clock_arrival.tcl: clock arrival helpers for tree balance and SRAMs
# ----------------------------------------------------------------------------

proc full_names {objects} {
    return [lmap object $objects {get_full_name $object}]
}

# Late rising clock arrival at a pin, at SS
proc pin_arrival {pin {clock clk}} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no rising $clock arrival at $pin"
    }
    return $late
}

proc mean_arrival {pins {clock clk}} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $clock]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Register clock pins of a clock, clock gates and macros left out
proc register_clock_pins {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [full_names [all_registers -rise_clock $clock -edge_triggered -clock_pins]] {
        set master [[[$block findInst [file dirname $pin]] getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Buffers after a clock port until its registers' mean arrival at SS comes
# within a few ps of the target
proc delay_clock {port target cell} {
    set pins [register_clock_pins $port]
    set step 0
    while {[mean_arrival $pins $port] < $target - 5} {
        if {$step == 16} {
            error "$port is still early after $step delay buffers"
        }
        insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_delay_$step -net_name ${port}_delay_$step
        estimate_parasitics -placement
        incr step
    }
    return $step
}

# Nets of the clock's tree up to its clock gates, with buffers and an even
# number of inverters behind them
proc ungated_tree_nets {port} {
    set block [ord::get_db_block]
    set todo  [list [list [[$block findBTerm $port] getNet] 1]]
    set nets  {}
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry net upright
        if {$upright} {
            lappend nets $net
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set master [[[$pin getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next $upright
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set next [expr {!$upright}]
            } else {
                continue
            }
            foreach out [[$pin getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [list [$out getNet] $next]
                }
            }
        }
    }
    return $nets
}

# SRAM macro behind a port clock gate, and which port the gate serves
proc sram_of_gate {gate} {
    regsub {\.u_(read|write)_gate\.u_icg$} [$gate getName] {.u_macro} name
    return [[ord::get_db_block] findInst $name]
}

proc gate_kind {gate} {
    regexp {\.u_(read|write)_gate\.} [$gate getName] -> kind
    return [string index $kind 0]
}

# Clock pins of the registers that drive the SRAM port's inputs
proc driving_registers {sram kind} {
    set clocks {}
    set inputs [get_pins "[$sram getName]/${kind}*_in*"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set name [get_full_name $start]
        if {[string match */CLK $name]} {
            lappend clocks $name
        }
    }
    return [lsort -unique $clocks]
}

# Distance in um from an instance to the nearest cell on a net, and that
# cell's pin
proc net_distance {net inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [box_centre $inst] x y
    set best 1e12
    set nearest ""
    foreach pin [$net getITerms] {
        lassign [box_centre [$pin getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $pin
        }
    }
    return [list [expr {$best / double($dbu)}] $nearest]
}

proc box_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Tree nets whose nearest pins see the clock closest to the wanted time,
# best first; a far net pays 0.2 ps a micron.
proc ranked_tree_nets {nets inst want count {clock clk}} {
    set ranked {}
    foreach net $nets {
        lassign [net_distance $net $inst] distance pin
        if {$pin eq "" || $distance > 80} continue
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        lappend ranked [list [expr {abs([pin_arrival $name $clock] - $want) + 0.2 * $distance}] $net]
    }
    if {![llength $ranked]} {
        error "no clock tree net near [$inst getName]"
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc nearest_tree_net {nets inst want {clock clk}} {
    return [lindex [ranked_tree_nets $nets $inst $want 1 $clock] 0]
}
