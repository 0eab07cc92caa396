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

proc buffers_on_straps {masters} {
    set block [ord::get_db_block]
    set site  [[lindex [$block getRows] 0] getSite]
    set step  [$site getWidth]
    set power  [strap_columns VDD M5]
    set ground [strap_columns VSS M5]
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set vdd [nearest_column $power $x $y]
        set vss [nearest_column $ground $x $y]
        if {$vdd eq "" || $vss eq "" || abs($vdd - $vss) > 2 * $step * 10} continue
        set centre [expr {($vdd + $vss) / 2}]
        set left [expr {$centre - [$box getDX] / 2}]
        set left [expr {int(round(double($left) / $step)) * $step}]
        $inst setLocation $left [$box yMin]
        incr moved
    }
    return $moved
}
