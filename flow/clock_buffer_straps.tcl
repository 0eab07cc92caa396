# ----------------------------------------------------------------------------
# clock_buffer_straps.tcl: wide clock buffers under the M5 supply straps
# ----------------------------------------------------------------------------

# The block's worst static drop on both rails sat at one trunk clock buffer
# in the channel between two SRAMs of the south row, 1.2 to 2.6 um from the
# nearest strap pair: its current runs along the thin M1 and M2 rails to the
# vias. Each wide clock buffer is moved across its row to sit on the nearest
# M5 strap pair, where the rails meet the vias, before legalization.
# Straps of the core grid only: those over an SRAM belong to its own grid,
# where no cell can sit.
proc strap_columns {net_name layer_name} {
    set block  [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set columns {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            if {[$wire getDX] >= [$wire getDY]} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set over_macro 0
            foreach box $macros {
                if {$x >= [$box xMin] && $x <= [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    set over_macro 1
                    break
                }
            }
            if {!$over_macro} {
                lappend columns [list $x [$wire yMin] [$wire yMax]]
            }
        }
    }
    return $columns
}

proc nearest_column {columns x y} {
    set best {}
    foreach column $columns {
        lassign $column column_x bottom top
        if {$y < $bottom || $y > $top} continue
        if {$best eq "" || abs($column_x - $x) < abs($best - $x)} {
            set best $column_x
        }
    }
    return $best
}

# A buffer whose nearest VDD and VSS straps are no pair (it sits between
# two pairs, or beside straps cut by a macro) is left where it is. With
# CLOCK_BUFFER_PAIR_REACH set (um), it goes to the centre of the nearest
# pair within that reach.
proc nearest_pair {power ground x y gap reach} {
    set best {}
    foreach vdd $power {
        lassign $vdd vdd_x vdd_bottom vdd_top
        if {$y < $vdd_bottom || $y > $vdd_top} continue
        foreach vss $ground {
            lassign $vss vss_x vss_bottom vss_top
            if {$y < $vss_bottom || $y > $vss_top || abs($vdd_x - $vss_x) > $gap} continue
            set centre [expr {($vdd_x + $vss_x) / 2}]
            if {abs($centre - $x) > $reach} continue
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} {
                set best $centre
            }
        }
    }
    return $best
}

proc buffers_on_straps {masters} {
    set block [ord::get_db_block]
    set site  [[lindex [$block getRows] 0] getSite]
    set step  [$site getWidth]
    set power  [strap_columns VDD M5]
    set ground [strap_columns VSS M5]
    set reach 0
    if {[info exists ::env(CLOCK_BUFFER_PAIR_REACH)] && $::env(CLOCK_BUFFER_PAIR_REACH) ne ""} {
        set reach [expr {round($::env(CLOCK_BUFFER_PAIR_REACH) * [$block getDbUnitsPerMicron])}]
    }
    # A pair's straps stand 0.19 um apart. With a reach set, two straps up
    # to 2.16 um apart count as a pair too: in the SRAM row's channels the
    # core grid is cut by the macros, and the worst VSS buffer of the first
    # layout had only a lone VDD strap at SRAM 9's edge and a VSS strap 1.82
    # um from it.
    set gap [expr {2 * $step * 10}]
    if {$reach > 0} {
        set gap [expr {2 * $step * 20}]
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set vdd [nearest_column $power $x $y]
        set vss [nearest_column $ground $x $y]
        if {$vdd eq "" || $vss eq "" || abs($vdd - $vss) > $gap} {
            if {$reach <= 0} continue
            set centre [nearest_pair $power $ground $x $y $gap $reach]
            if {$centre eq ""} continue
        } else {
            set centre [expr {($vdd + $vss) / 2}]
        }
        set left [expr {$centre - [$box getDX] / 2}]
        if {$reach > 0} {
            set left [held_position $block $inst $left $step]
            if {$left eq ""} {
                lappend ::strap_left [$inst getName]
                continue
            }
        } else {
            set left [expr {int(round(double($left) / $step)) * $step}]
        }
        $inst setLocation $left [$box yMin]
        incr moved
    }
    return $moved
}

# With a reach set, a buffer goes onto its pair only where it lies whole in
# its row, on the row's sites and clear of the buffers already moved; it is
# then held in place through the legalization that follows
# (::strap_held), so that the cells in its way move instead: in the 1.3 GHz
# grade the worst VSS buffer's row segment was filled by it and SRAM 9's
# read clock gate.
set ::strap_held {}
set ::strap_left {}

# Fixed cells (tap cells) cannot make way, so a buffer on a tap cell is
# shifted along its row by whole sites, at most a quarter of its width, so
# that the pair stays under it; with no free place it is left where it was.
proc fixed_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc span_free {block box left width} {
    if {![info exists ::strap_fixed]} {
        set ::strap_fixed [fixed_boxes $block]
    }
    foreach fixed $::strap_fixed {
        lassign $fixed x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin] && $left < $x1 && $left + $width > $x0} {
            return 0
        }
    }
    foreach other $::strap_held {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] && $left < [$other_box xMax] && $left + $width > [$other_box xMin]} {
            return 0
        }
    }
    return 1
}

proc held_position {block inst left step} {
    set box [$inst getBBox]
    set width [$box getDX]
    set shift_limit [expr {$width / 4 / $step}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] != [$box yMin]} continue
        set origin [lindex [$row getOrigin] 0]
        set centred [expr {$origin + int(round(double($left - $origin) / $step)) * $step}]
        if {$centred < [$row_box xMin] || $centred + $width > [$row_box xMax]} continue
        for {set shift 0} {$shift <= $shift_limit} {incr shift} {
            foreach sign {1 -1} {
                set left [expr {$centred + $sign * $shift * $step}]
                if {$left < [$row_box xMin] || $left + $width > [$row_box xMax]} continue
                if {[span_free $block $box $left $width]} {
                    lappend ::strap_held $inst
                    return $left
                }
            }
        }
        return ""
    }
    return ""
}
