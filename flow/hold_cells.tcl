# ----------------------------------------------------------------------------
# hold_cells.tcl: delay cells sized and added by extracted slack
# ----------------------------------------------------------------------------

# Hold repair picks the delay cell with the most delay for its area, so a
# path short by 2 ps gets 30 ps. Each delay cell, the input port buffers
# among them, is swapped for the smallest one that keeps the hold slack
# through it at or above the floor at every corner.

proc hold_slack {inst} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_min]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
}

proc trim_delay_cells {floor} {
    set masters {}
    foreach name $::env(HOLD_BUF_CELLS) {
        lappend masters [[ord::get_db] findMaster $name]
    }
    set trimmed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set original [$inst getMaster]
        set rank [lsearch -exact $masters $original]
        if {$rank <= 0} continue
        foreach master [lrange $masters 0 [expr {$rank - 1}]] {
            $inst swapMaster $master
            if {[hold_slack $inst] >= $floor} {
                lappend trimmed $inst
                break
            }
            $inst swapMaster $original
        }
    }
    return $trimmed
}

# An endpoint still below the floor gets one delay cell ahead of its pin,
# the smallest that lifts it to the floor. The timer's own hold repair, run
# here on the extracted parasitics, added about 950 cells for 4 endpoints
# below the floor.
proc mend_endpoints {floor} {
    set masters {}
    foreach name $::env(HOLD_BUF_CELLS) {
        lappend masters [[ord::get_db] findMaster $name]
    }
    set block [ord::get_db_block]
    set added 0
    set paths [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            error "output port [get_full_name $pin] is below the hold floor"
        }
        set iterm [$block findITerm [get_full_name $pin]]
        while {[get_property $pin slack_min] < $floor} {
            set name "hold_eco_[incr added]"
            insert_buffer -load_pins $pin -buffer_cell [[lindex $masters 0] getName] \
                -buffer_name $name -net_name ${name}_net
            set inst [[net_driver [$iterm getNet]] getInst]
            foreach master $masters {
                $inst swapMaster $master
                if {[get_property $pin slack_min] >= $floor} break
            }
        }
    }
    return $added
}
