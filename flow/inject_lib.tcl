# ----------------------------------------------------------------------------
# inject_lib.tcl: cell lookups and legalization for release 1.6's ECO stages
# ----------------------------------------------------------------------------

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Inverter pairs of the repair stand on some scan paths too
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fill under the M1 and M2 wiring and V1 cuts of clock nets stays, so that
# no new cell lands under a clock wire, whose rerouting would move the
# arrival at its flops
proc clock_wire_fill {} {
    global block
    set bins {}
    set bin_size [expr {2 * [$block getDbUnitsPerMicron]}]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"M1" ni $layers && "M2" ni $layers} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set bx [expr {[$shape xMin] / $bin_size}]} {$bx <= [$shape xMax] / $bin_size} {incr bx} {
                for {set by [expr {[$shape yMin] / $bin_size}]} {$by <= [$shape yMax] / $bin_size} {incr by} {
                    dict lappend bins "$bx,$by" $box
                }
            }
        }
    }
    set kept {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set cell [$inst getBBox]
        set x0 [$cell xMin]
        set y0 [$cell yMin]
        set x1 [$cell xMax]
        set y1 [$cell yMax]
        set hit 0
        for {set bx [expr {$x0 / $bin_size}]} {!$hit && $bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {!$hit && $by <= $y1 / $bin_size} {incr by} {
                if {![dict exists $bins "$bx,$by"]} continue
                foreach box [dict get $bins "$bx,$by"] {
                    lassign $box sx0 sy0 sx1 sy1
                    if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            dict set kept [$inst getName] 1
        }
    }
    return $kept
}

# Fill of the listed cells' target places, in a window of +-half_x um and
# +-half_y um around each. The global targets holds each new cell's target,
# fill_kept the fill that stays and fill_removed collects what goes.
proc remove_fill_around {cells half_x half_y} {
    global block fill_removed targets dbu fill_kept
    set fill_by_row {}
    foreach inst [$block getInsts] {
        if {[is_fill $inst] && ![dict exists $fill_kept [$inst getName]]} {
            dict lappend fill_by_row [[$inst getBBox] yMin] $inst
        }
    }
    set half_x [expr {int($half_x * $dbu)}]
    set half_y [expr {int($half_y * $dbu)}]
    set doomed {}
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] x y
        dict for {row fills} $fill_by_row {
            if {abs($row - $y) > $half_y} continue
            foreach fill $fills {
                set box [$fill getBBox]
                if {[$box xMax] > $x - $half_x && [$box xMin] < $x + $half_x} {
                    dict set doomed [$fill getName] [[$fill getMaster] getName]
                }
            }
        }
    }
    dict for {name master} $doomed {
        dict set fill_removed $name $master
        odb::dbInst_destroy [$block findInst $name]
    }
}

proc legalize {} {
    global block is_new
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $is_new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc displaced {cells limit} {
    global targets dbu
    set far {}
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] x y
        lassign [$inst getLocation] px py
        if {abs($px - $x) + abs($py - $y) > $limit * $dbu} {
            lappend far $inst
        }
    }
    return $far
}

# Legalization of the new cells from their targets: fill is taken out
# around each target, the cells are legalized with every other cell locked,
# and a cell that lands farther than 8 um from its target goes back to it
# with a wider window once
proc legalize_new {cells} {
    global fill_removed targets
    set pending $cells
    foreach {half_x half_y} {3.0 0.6 8.0 2.0} {
        remove_fill_around $pending $half_x $half_y
        foreach inst $pending {
            $inst setLocation {*}[dict get $targets [$inst getName]]
        }
        legalize
        set pending [displaced $cells 8.0]
        puts [format "legalized with windows of +-%.1f by +-%.1f um: %d cells farther than 8 um" \
                  $half_x $half_y [llength $pending]]
        if {![llength $pending]} break
    }
    puts [format "fill: %d cells removed around the new cells" [dict size $fill_removed]]

    set worst 0
    set sum 0
    foreach inst $cells {
        lassign [dict get $targets [$inst getName]] x y
        lassign [$inst getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        set sum [expr {$sum + $distance}]
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
        }
    }
    puts [format "legalized: mean %.2f um, worst %.2f um (%s) from the target places" \
              [um [expr {$sum / [llength $cells]}]] [um $worst] $worst_name]
}
