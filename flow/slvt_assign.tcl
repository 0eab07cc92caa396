# ----------------------------------------------------------------------------
# slvt_assign.tcl: SLVT cells on the setup paths near zero
# ----------------------------------------------------------------------------

# Synthesis and repair use LVT only. Each round takes the worst path to every
# endpoint whose SS setup slack lies below the margin and swaps the LVT
# logic cells on it for their SLVT twins, which have the same footprint and
# pins. Clock gates, delay cells and held cells stay LVT, and the paths'
# points hold no clock tree cell.
proc slvt_twin {master_name} {
    if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

proc slvt_candidate {inst} {
    if {[$inst isDoNotTouch]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    return [expr {![string match ICG* $master] && ![string match HB* $master]}]
}

proc assign_slvt {margin rounds parasitics {report ""}} {
    set block   [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
                       -slack_max $margin]
        set names {}
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                dict set names [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
        set count 0
        foreach name [dict keys $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![slvt_candidate $inst]} continue
            set twin [slvt_twin [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            replace_cell $name $twin
            incr count
        }
        incr swapped $count
        puts [format "SLVT round %d: %d endpoints below %.1f ps, %d cells swapped" $round [llength $paths] $margin $count]
        if {$count == 0} break
        estimate_parasitics -$parasitics
    }
    if {$report ne ""} {
        set handle [open $report a]
        puts $handle [format "%d cells swapped to SLVT below %.1f ps of setup slack" $swapped $margin]
        close $handle
    }
    return $swapped
}
