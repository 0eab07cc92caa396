# ----------------------------------------------------------------------------
# inject_repair.tcl: setup and hold repair of release 1.6's ECO, routed
# ----------------------------------------------------------------------------

# Runs on the layout with the ECO's nets routed once, timed on its own
# extraction at one corner a session, as sign-off times it: setup at SS
# (INJECT_REPAIR_SIDE = setup), then hold at FF (hold). With both corners in
# one session the paths from reg_clk into clk took the slow clock latency at
# the fast corner too, and hid hold misses of 17 ps that sign-off found.
# Only the ECO's fan-in and fan-out may change: every cell of release 1.3
# and every net that the patch left alone is dont_touch, so the repair sizes
# and buffers new cells and new or changed nets. Cells that it adds or sizes
# are legalized like the patch's, and their nets are routed again in a
# session of their own.

set side $::env(INJECT_REPAIR_SIDE)
set stage_input [dict get {setup eco_first hold repair_setup} $side]
set ::clock_tree_built 1
source flow/open.tcl
source flow/scan_nets.tcl
source flow/hold_cells.tcl
source flow/inject_lib.tcl

set results $::env(RESULTS_DIR)

proc read_names {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set name [lindex $line 0]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    close $file
    return $names
}

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    regexp {([-0-9.]+)\s*$} $text -> slack
    return $slack
}

set eco_cells [read_names $results/inject_cells.txt]
set eco_nets  [read_names $results/inject_nets.txt]
set earlier_nets {}
set earlier_cells {}
if {$side eq "hold"} {
    set earlier_nets [read_names $results/repair_setup_nets.txt]
    set earlier_cells [read_names $results/repair_setup_cells.txt]
    set eco_cells [dict merge $eco_cells $earlier_cells]
    set eco_nets [dict merge $eco_nets $earlier_nets]
}

# The setup stage extracts the routed layout. Its new and sized cells have
# no wiring yet, so the hold stage reads that extraction, with the nets of
# the setup stage's new cells taken as unwired, which is pessimistic for
# hold.
set spef $results/eco_first.spef
if {$side eq "setup"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef
puts [format "before the %s repair: worst setup %.1f ps, worst hold %.1f ps" $side [worst_slack max] [worst_slack min]]

# ----------------------------------------------------------------------------
# What the repair may touch
# ----------------------------------------------------------------------------

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {![dict exists $eco_cells [$inst getName]] && ![is_fill $inst]} {
        set_dont_touch [get_cells -quiet [list [$inst getName]]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $eco_nets [$net getName]]} continue
    set_dont_touch [get_nets -quiet [list [$net getName]]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$side eq "setup"} {
    # Release 1.3's own paths below the margin cannot change here, so the
    # repair is told that area is cheap against slack and keeps working on
    # the ECO's paths past them.
    set_opt_config -area_per_period 30
    repair_design
    repair_timing -setup -setup_margin $::env(INJECT_SETUP_MARGIN)
} else {
    # Each ECO endpoint below the floor gets one delay cell ahead of its
    # pin, the smallest that lifts it. An endpoint of release 1.3 that the
    # ECO does not reach stays as it is and is listed.
    set delay_masters {}
    foreach name $::env(HOLD_BUF_CELLS) {
        lappend delay_masters [[ord::get_db] findMaster $name]
    }
    set floor $::env(INJECT_HOLD_FLOOR)
    set added 0
    set untouched {}
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
            lappend untouched [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_min]]
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        set net [$iterm getNet]
        if {![dict exists $eco_nets [$net getName]] && ![dict exists $eco_cells [[$iterm getInst] getName]]} {
            lappend untouched [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_min]]
            continue
        }

        # The endpoint's cell only changes net on its pin, so its dont_touch
        # is lifted for the insertion
        set cell [get_cells -quiet [list [[$iterm getInst] getName]]]
        unset_dont_touch $cell
        while {[get_property $pin slack_min] < $floor} {
            set name "inject_hold_[incr added]"
            insert_buffer -load_pins $pin -buffer_cell [[lindex $delay_masters 0] getName] \
                -buffer_name $name -net_name ${name}_net
            set inst [[net_driver [$iterm getNet]] getInst]
            foreach master $delay_masters {
                $inst swapMaster $master
                if {[get_property $pin slack_min] >= $floor} break
            }
            if {$added > 400} {
                error "hold repair: more than 400 delay cells"
            }
        }
        if {![dict exists $eco_cells [[$iterm getInst] getName]]} {
            set_dont_touch $cell
        }
    }
    puts [format "hold repair: %d delay cells; %d endpoints below %s ps outside the ECO" \
              $added [llength $untouched] $floor]
    foreach entry [lrange $untouched 0 19] {
        puts "  outside the ECO: $entry"
    }
}
puts [format "after the %s repair: worst setup %.1f ps, worst hold %.1f ps" $side [worst_slack max] [worst_slack min]]
report_checks -path_delay [dict get {setup max hold min} $side] -group_path_count 12 -endpoint_path_count 1 \
    -format end -digits 1

# ----------------------------------------------------------------------------
# New and sized cells into free sites
# ----------------------------------------------------------------------------

set changed_cells {}
set is_new {}
set targets {}
set fill_removed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
        dict set is_new $name 1
        dict set targets $name [$inst getLocation]
    }
}
puts [format "repair: %d cells added or sized" [llength $changed_cells]]
set fill_kept [clock_wire_fill]
if {[llength $changed_cells]} {
    legalize_new $changed_cells
}
filler_placement -prefix INJECT_[string toupper $side]_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Repaired layout and the nets to route again
# ----------------------------------------------------------------------------

# Nets of new and sized cells, and every net that the repair left without
# wiring, such as one whose buffer it took out
set route_nets $earlier_nets
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [pin_count $net] > 1} {
        dict set route_nets [$net getName] 1
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set route_nets [$net getName] 1
        }
    }
}
set prefix [dict get {setup repair_setup hold repair} $side]
set file [open $results/${prefix}_nets.txt w]
puts $file [join [lsort [dict keys $route_nets]] \n]
close $file
set file [open $results/${prefix}_cells.txt w]
foreach name [dict keys $earlier_cells] {
    puts $file $name
}
foreach inst $changed_cells {
    if {![dict exists $earlier_cells [$inst getName]]} {
        puts $file "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $file
set file [open $results/${prefix}_fill_removed.txt w]
dict for {name master} $fill_removed {
    puts $file "$name $master"
}
close $file

if {$side eq "setup"} {
    write_db $results/repair_setup.odb
} else {
    write_def $results/repaired.def
}
