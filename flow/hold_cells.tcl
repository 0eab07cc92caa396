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
        if {[info exists ::env(HOLD_ECO_SETUP_FLOOR)] && $::env(HOLD_ECO_SETUP_FLOOR) ne ""} {
            incr added [mend_off_setup_path $pin $floor $::env(HOLD_ECO_SETUP_FLOOR) $masters $added]
            continue
        }
        while {[get_property $pin slack_min] < $floor} {
            hold_cell_at $pin $floor $masters "hold_eco_[incr added]"
        }
    }
    return $added
}

# One delay cell ahead of an endpoint, the smallest that lifts it to the
# floor
proc hold_cell_at {pin floor masters name} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    insert_buffer -load_pins $pin -buffer_cell [[lindex $masters 0] getName] \
        -buffer_name $name -net_name ${name}_net
    set inst [[net_driver [$iterm getNet]] getInst]
    foreach master $masters {
        $inst swapMaster $master
        if {[get_property $pin slack_min] >= $floor} break
    }
}

# Where the layout sets HOLD_ECO_SETUP_FLOOR (ps), a delay cell goes ahead
# of the input pin on the short path, nearest the endpoint, that keeps that
# much setup slack with the cell in place, so that it stays off the setup
# path where the two paths part: release 1.8's first balanced tree had a
# cell ahead of u_encode.follow_inject_q's D pin, which took the block's
# worst setup path from host_wr_valid to +15.0 ps at sign-off, for a hold
# path from the register clock's arm toggle. Without such a pin the cell
# goes ahead of the endpoint, as above.
proc mend_off_setup_path {endpoint floor setup_floor masters added} {
    set block [ord::get_db_block]
    set count 0
    for {set step 0} {$step < 4 && [get_property $endpoint slack_min] < $floor} {incr step} {
        set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
        set inputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            set inputs [linsert $inputs 0 $pin]
        }
        set placed 0
        foreach pin $inputs {
            set name "hold_eco_[expr {$added + $count + 1}]"
            set iterm [$block findITerm [get_full_name $pin]]
            insert_buffer -load_pins $pin -buffer_cell [[lindex $masters 0] getName] \
                -buffer_name $name -net_name ${name}_net
            set inst [[net_driver [$iterm getNet]] getInst]
            set output [get_pins [$inst getName]/Y]
            set kept {}
            foreach master $masters {
                $inst swapMaster $master
                if {[get_property $output slack_max] < $setup_floor} break
                set kept $master
                if {[get_property $endpoint slack_min] >= $floor} break
            }
            if {$kept eq ""} {
                remove_buffers [list [$inst getName]]
                continue
            }
            $inst swapMaster $kept
            incr count
            set placed 1
            break
        }
        if {!$placed} {
            hold_cell_at $endpoint $floor $masters "hold_eco_[expr {$added + $count + 1}]"
            incr count
        }
    }
    return $count
}

# Hold buffers that the repair ahead of detailed routing put on paths which
# now bind setup are taken out where the hold slack through them, less the
# buffer's own least delay, keeps the floor. In the 1.3 GHz grade's layout
# every one of the five worst setup paths at sign-off (+17.8 to +19.9 ps,
# host_rd_ready to the select copies and the entry count) ran through such a
# buffer or delay cell of 27 to 44 ps at SS; the worst had +33.3 ps of
# hold at FF. Returns the
# driver pins (instance and pin names) of the nets that the removals
# joined, to be routed again.
proc release_hold_cells {setup_below floor} {
    set block [ord::get_db_block]
    set drivers {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        set setup [get_property [get_pins $name/Y] slack_max]
        if {$setup eq "" || $setup eq "INF" || $setup >= $setup_below} continue
        set edge  [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
        set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
        if {[hold_slack $inst] - $delay < $floor} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL"} continue
        puts [format "released %s: setup %.1f ps, hold %.1f ps less its %.1f ps" $name $setup [hold_slack $inst] $delay]
        lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        remove_buffers [list $name]
    }
    puts "hold cells released from setup paths: [llength $drivers]"
    return $drivers
}
