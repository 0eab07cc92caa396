# ----------------------------------------------------------------------------
# band_cells.tcl: locator cells in the west strip's pin bands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_area {left bottom right top} {
    return [expr {[um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
}

# Routed length of a net, vias aside
set wire_path  [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]
set wire_walk  [odb::dbWirePathItr]

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set length 0
    $::wire_walk begin $wire
    while {[$::wire_walk getNextPath $::wire_path]} {
        while {[$::wire_walk getNextShape $::wire_shape]} {
            set segment [$::wire_shape cget -shape]
            if {![$segment isVia]} {
                incr length [$segment getLength]
            }
        }
    }
    return [um $length]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# The west strip runs from the core's west edge to the keep-out. The
# encoder's fence covers its width, so what it leaves of the strip are the
# two bands at the south and north ends.
set keepout {}
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
}
if {$keepout eq ""} {
    error "no placement blockage of the keep-out found"
}
set strip_left  [$core xMin]
set strip_right [$keepout xMin]

set region [$block findRegion write]
if {$region eq "NULL"} {
    error "no region write of the encoder"
}
set boxes [$region getBoundaries]
if {[llength $boxes] != 1} {
    error "the encoder's fence has [llength $boxes] boxes, not one"
}
set fence [lindex $boxes 0]
if {[$fence xMin] != $strip_left || [$fence xMax] != $strip_right} {
    error "the encoder's fence does not span the west strip"
}

set bands [dict create \
    south [list $strip_left [$core yMin] $strip_right [$fence yMin]] \
    north [list $strip_left [$fence yMax] $strip_right [$core yMax]]]

puts [format "Encoder fence  x %.3f to %.3f um, y %.3f to %.3f um" \
    [um [$fence xMin]] [um [$fence xMax]] [um [$fence yMin]] [um [$fence yMax]]]
dict for {band box} $bands {
    lassign $box left bottom right top
    puts [format "Band %-9s x %.3f to %.3f um, y %.3f to %.3f um, %.1f um2" $band \
        [um $left] [um $right] [um $bottom] [um $top] [box_area {*}$box]]
}

# Band, fence or east of the strip, by the cell's centre
proc place_of {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {band corners} $::bands {
        lassign $corners left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return $band
        }
    }
    if {$x < $::strip_right} {
        return fence
    }
    return east
}

# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

set unit_table {}
set table [open $::env(RESULTS_DIR)/units.txt]
while {[gets $table line] >= 0} {
    lassign [split $line " "] name unit
    dict set unit_table $name $unit
}
close $table

# Logic cells by the floorplan's unit table, and the cells that the flow
# added later by their names
proc unit_of {inst} {
    set name [$inst getName]
    if {[dict exists $::unit_table $name]} {
        return [dict get $::unit_table $name]
    }
    foreach {pattern kind} {
        input*      "input buffer"
        output*     "output buffer"
        hold*       "hold cell"
        clkbuf*     "clock buffer"
        spare_*     "spare"
        remap*      "timing repair"
        rebuffer*   "repair buffer"
        load_slew*  "repair buffer"
        split*      "repair buffer"
    } {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc is_physical {inst} {
    return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# A buffer or inverter that the flow added passes its net on, so the cells
# beyond it are the real ends
proc is_repeater {inst} {
    if {[unit_of $inst] ni {"repair buffer" "hold cell" "input buffer" "output buffer"}} {
        return 0
    }
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Cells in the bands
# ----------------------------------------------------------------------------

set prefix u_locate.
set band_cells [dict create south {} north {}]
set placed {}
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set place [place_of $inst]
    set master [$inst getMaster]
    set key [list $place [unit_of $inst]]
    if {![dict exists $placed $key]} {
        dict set placed $key {0 0.0}
    }
    lassign [dict get $placed $key] count area
    dict set placed $key [list [incr count] [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]]
    if {$place in {south north} && [string match "$prefix*" [$inst getName]]} {
        dict lappend band_cells $place $inst
    }
}

set areas [dict create \
    south [box_area {*}[dict get $bands south]] \
    north [box_area {*}[dict get $bands north]] \
    fence [box_area [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]

puts "\nPlaced cells by unit, taps, fill and decaps aside"
puts [format "%-7s %-16s %7s %10s %8s" Place Unit Cells "Area um2" "Share %"]
foreach place {south north fence} {
    set rows {}
    dict for {key values} $placed {
        if {[lindex $key 0] eq $place} {
            lappend rows [list [lindex $key 1] {*}$values]
        }
    }
    set used 0.0
    foreach row [lsort -index 2 -real -decreasing $rows] {
        lassign $row unit count area
        set used [expr {$used + $area}]
        puts [format "%-7s %-16s %7d %10.1f %8.1f" $place $unit $count $area [expr {100.0 * $area / [dict get $areas $place]}]]
    }
    puts [format "%-7s %-16s %7s %10.1f %8.1f" $place "all" "" $used [expr {100.0 * $used / [dict get $areas $place]}]]
}

set locator_places {}
dict for {key values} $placed {
    lassign $key place unit
    if {$unit eq "locator"} {
        dict set locator_places $place [lindex $values 0]
    }
}
puts "Locator cells of the unit table by place: $locator_places"

# ----------------------------------------------------------------------------
# Kinds and setup slack
# ----------------------------------------------------------------------------

proc sta_cell {inst} {
    return [get_cells -quiet [string map {\\ ""} [$inst getName]]]
}

# Worst setup slack over the cell's pins, which is the worst path through it
proc cell_slack {cell} {
    set worst ""
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc group_of {name} {
    regsub {\$_.*$} [string map {\\ ""} $name] "" name
    regsub {\[[0-9]+\]$} $name {[*]} name
    return $name
}

foreach band {south north} {
    set groups {}
    foreach inst [dict get $band_cells $band] {
        set cell [sta_cell $inst]
        if {$cell eq ""} {
            error "[$inst getName] not found by the timer"
        }
        set slack [cell_slack $cell]
        set key [list [group_of [$inst getName]] [[$inst getMaster] getName]]
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] count worst example
            if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
                set worst $slack
                set example [get_full_name $cell]
            }
            dict set groups $key [list [incr count] $worst $example]
        } else {
            dict set groups $key [list 1 $slack [get_full_name $cell]]
        }
    }
    puts "\n$band band: [llength [dict get $band_cells $band]] cells named $prefix*"
    puts [format "%-48s %-22s %6s %10s  %s" Group Cell Count "Worst ps" "Worst cell"]
    dict for {key values} $groups {
        lassign $key group master
        lassign $values count worst example
        if {$worst eq ""} {
            set worst -
        } else {
            set worst [format %.1f $worst]
        }
        puts [format "%-48s %-22s %6d %10s  %s" $group $master $count $worst $example]
    }

    set pins {}
    foreach inst [dict get $band_cells $band] {
        lappend pins {*}[get_pins -of_objects [sta_cell $inst] -filter "direction == input"]
    }
    if {![llength $pins]} continue
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts [format "Worst path through the band's cells: %.1f ps, %s to %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# The same registers of every codeword, wherever they were placed, with
# the wire of their data and enable nets
set band_groups {}
foreach inst [concat [dict get $band_cells south] [dict get $band_cells north]] {
    regsub {g_codeword\[[0-9]+\]} [group_of [$inst getName]] {g_codeword[*]} group
    dict set band_groups $group 1
}
set codewords {}
set nets {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {g_codeword\[([0-9]+)\]} $name -> index]} continue
    regsub {g_codeword\[[0-9]+\]} [group_of $name] {g_codeword[*]} group
    if {![dict exists $band_groups $group]} continue
    set slack [cell_slack [sta_cell $inst]]
    set key [list $group $index]
    if {![dict exists $codewords $key]} {
        dict set codewords $key [list 0 "" {}]
    }
    lassign [dict get $codewords $key] count worst places
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
    }
    dict incr places [place_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getName] in {D Q QN ENA}} {
            dict set nets $key [$net getName] [wire_length $net]
        }
    }
    dict set codewords $key [list [incr count] $worst $places]
}
puts "\nThe band's registers in every codeword"
puts [format "%-44s %8s %6s %10s %10s  %s" Group Codeword Cells "Worst ps" "Wire um" Places]
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $codewords]]] {
    lassign [dict get $codewords $key] count worst places
    set wire 0.0
    if {[dict exists $nets $key]} {
        set wire [tcl::mathop::+ 0.0 {*}[dict values [dict get $nets $key]]]
    }
    if {$worst ne ""} {
        set worst [format %.1f $worst]
    }
    puts [format "%-44s %8d %6d %10s %10.1f  %s" {*}$key $count $worst $wire $places]
}

set design_paths [find_timing_paths -path_delay max -group_path_count 1]
puts [format "\nWorst setup path of the layout: %.1f ps, %s to %s" [get_property [lindex $design_paths 0] slack] \
    [get_full_name [get_property [lindex $design_paths 0] startpoint]] \
    [get_full_name [get_property [lindex $design_paths 0] endpoint]]]

# ----------------------------------------------------------------------------
# Nets and their other ends
# ----------------------------------------------------------------------------

# The far ends of a net seen from one of its pins, past any repeaters,
# as unit and place
proc far_ends {net from_inst direction {depth 0}} {
    set ends {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $from_inst} continue
        set output [$iterm isOutputSignal]
        if {($direction eq "driver") != $output} continue
        if {[is_repeater $inst] && $depth < 20} {
            foreach other [$inst getITerms] {
                if {[$other getSigType] in {POWER GROUND}} continue
                if {[$other isOutputSignal] == $output} continue
                set next [$other getNet]
                if {$next ne "NULL"} {
                    lappend ends {*}[far_ends $next $inst $direction [expr {$depth + 1}]]
                }
            }
            continue
        }
        lappend ends [list [unit_of $inst] [place_of $inst]]
    }
    foreach bterm [$net getBTerms] {
        set is_input [expr {[$bterm getIoType] eq "INPUT"}]
        if {($direction eq "driver") == $is_input} {
            lappend ends [list "port [$bterm getName]" ""]
        }
    }
    return $ends
}

proc tally_ends {ends} {
    set counts {}
    foreach end $ends {
        lassign $end unit place
        if {$place eq ""} {
            dict incr counts $unit
        } else {
            dict incr counts "$unit in $place"
        }
    }
    set text {}
    foreach {end count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        lappend text "$count $end"
    }
    return [join $text ", "]
}

# A net that reaches a band cell at a data pin counts as a function net,
# even where it is also a scan link, so that no net counts twice
foreach band {south north} {
    set roles {}
    set kinds {}
    foreach inst [dict get $band_cells $band] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set direction load
            } else {
                set direction driver
            }
            if {[$net getSigType] eq "CLOCK" || $pin in {CLK GCLK}} {
                set kind clock
            } elseif {$pin eq "SE"} {
                set kind "scan enable"
            } elseif {$pin eq "SI"} {
                set kind "scan link"
            } else {
                set kind function
            }
            set name [$net getName]
            if {![dict exists $kinds $name] || $kind eq "function"} {
                dict set kinds $name $kind
            }
            if {$kind in {function "scan link"}} {
                dict lappend roles "$pin $direction" {*}[far_ends $net $inst $direction]
            }
        }
    }
    set lengths {}
    dict for {name kind} $kinds {
        dict set lengths $name [list $kind [wire_length [$block findNet $name]]]
    }

    puts "\n$band band: other ends of the nets, past repeaters (unit in place)"
    dict for {role ends} $roles {
        puts [format "  %-10s %s" $role [tally_ends $ends]]
    }

    puts "$band band: routed wire of the nets that touch the cells"
    puts [format "  %-12s %6s %12s %10s  %s" Kind Nets "Length um" "Longest" "Longest net"]
    foreach kind {function "scan link" "scan enable" clock} {
        set count 0
        set total 0.0
        set longest {"" 0.0}
        dict for {name values} $lengths {
            lassign $values net_kind length
            if {$net_kind ne $kind} continue
            incr count
            set total [expr {$total + $length}]
            if {$length > [lindex $longest 1]} {
                set longest [list $name $length]
            }
        }
        puts [format "  %-12s %6d %12.1f %10.1f  %s" $kind $count $total [lindex $longest 1] [lindex $longest 0]]
        if {$kind eq "function" && $count} {
            set longest_net [$block findNet [lindex $longest 0]]
            foreach iterm [$longest_net getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                puts [format "    %-6s %-56s %s in %s at %.1f, %.1f um" [expr {[$iterm isOutputSignal] ? "driver" : "load"}] \
                    [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
                    [unit_of [$iterm getInst]] [place_of [$iterm getInst]] [um $x] [um $y]]
            }
            foreach bterm [$longest_net getBTerms] {
                puts "    port   [$bterm getName]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Registers that feed the band's cells and that they feed
# ----------------------------------------------------------------------------

# The port behind a port buffer, where the timer ends a path at the buffer
proc port_of {inst} {
    if {[unit_of $inst] ni {"input buffer" "output buffer"}} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
    }
    return ""
}

# Groups of the ends by register name and place, with their count and mean
# position
proc register_groups {pins} {
    set groups {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            set key [list "port [group_of [get_full_name $pin]]" port]
            set x 0
            set y 0
        } else {
            if {[get_property $pin lib_pin_name] in {SE SI}} continue
            set inst [sta::sta_to_db_inst $cell]
            set port [port_of $inst]
            if {[string match scan_* $port]} continue
            if {$port ne ""} {
                set key [list "port [group_of $port]" port]
            } else {
                set key [list [group_of [$inst getName]] [place_of $inst]]
            }
            lassign [$inst getLocation] x y
        }
        if {![dict exists $groups $key]} {
            dict set groups $key {0 0.0 0.0}
        }
        lassign [dict get $groups $key] count sum_x sum_y
        dict set groups $key [list [incr count] [expr {$sum_x + [um $x]}] [expr {$sum_y + [um $y]}]]
    }
    return $groups
}

foreach band {south north} {
    set data_in {}
    set data_out {}
    foreach inst [dict get $band_cells $band] {
        set cell [sta_cell $inst]
        foreach pin [get_pins -of_objects $cell -filter "direction == input && !is_clock"] {
            if {[get_property $pin lib_pin_name] in {SE SI}} continue
            lappend data_in {*}[get_fanin -to $pin -startpoints_only -flat]
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $pin lib_pin_name] eq "GCLK"} continue
            lappend data_out {*}[get_fanout -from $pin -endpoints_only -flat]
        }
    }
    foreach {title pins} [list "Startpoints of the paths into the $band band's cells" $data_in \
                               "Endpoints of the paths out of the $band band's cells" $data_out] {
        puts "\n$title, scan pins aside"
        puts [format "  %-48s %-8s %6s %16s" Group Place Pins "Mean x, y um"]
        set groups [register_groups [lsort -unique $pins]]
        foreach {key values} [lsort -stride 2 -index {1 0} -integer -decreasing $groups] {
            lassign $key group place
            lassign $values count sum_x sum_y
            set mean [format "%.1f, %.1f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            if {$place eq "port"} {
                set mean -
            }
            puts [format "  %-48s %-8s %6d %16s" $group $place $count $mean]
        }
    }
}
