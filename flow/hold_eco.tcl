# ----------------------------------------------------------------------------
# hold_eco.tcl: hold repair on extracted parasitics after routing
# ----------------------------------------------------------------------------

# Hold is repaired ahead of detailed routing with a margin measured against
# sign-off. Whatever the extracted parasitics of the routed layout still
# show below HOLD_ECO_FLOOR is repaired here, and only that. Every delay
# cell is then trimmed to the smallest that keeps the floor. New and trimmed
# cells are placed and routed incrementally.

set stage_input routed
set corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    regexp {([-0-9.]+)\s*$} $text -> slack
    return $slack
}

proc extracted_hold {round} {
    set spef $::env(RESULTS_DIR)/hold_eco.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef  $spef
    output_budgets_as_signoff
    set hold  [worst_slack min]
    set short [llength [find_timing_paths -path_delay min -slack_max $::env(HOLD_ECO_FLOOR) \
                            -group_path_count 1000000 -endpoint_path_count 1]]
    puts [format "Round %d: worst setup slack %.1f ps, worst hold slack %.1f ps, %d endpoints below %s ps" \
              $round [worst_slack max] $hold $short $::env(HOLD_ECO_FLOOR)]
    return $hold
}

# New cells need the fill's sites. Existing cells are locked, so that only
# the new ones move when the rows are legalized. Trimmed cells keep their
# places. Rerouting moves slack by a few ps, so the trim keeps a guard above
# the floor, and a second round repairs what still falls short.
proc eco_round {hold trim} {
    set block [ord::get_db_block]
    set existing {}
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    global_route -start_incremental

    # Where the layout sets HOLD_SETUP_RELEASE (ps), the first round takes
    # hold buffers off the setup paths below it first (hold_cells.tcl)
    set joined {}
    if {$trim && [info exists ::env(HOLD_SETUP_RELEASE)] && $::env(HOLD_SETUP_RELEASE) ne ""} {
        set joined [release_hold_cells $::env(HOLD_SETUP_RELEASE) $::env(HOLD_ECO_FLOOR)]
    }

    mend_endpoints $::env(HOLD_ECO_FLOOR)
    set trimmed {}
    if {$trim} {
        set trimmed [trim_delay_cells [expr {$::env(HOLD_ECO_FLOOR) + $::env(HOLD_TRIM_GUARD)}]]
    }

    set changed {}
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $existing $name]} {
            incr added
            lappend changed $inst
        } elseif {[dict get $existing $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    puts [format "hold ECO: %d cells added, %d delay cells trimmed" $added [llength $trimmed]]

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on a new or resized cell, and nets joined by a released hold
    # buffer, lose their wires and are routed again
    set nets {}
    foreach driver $joined {
        lassign $driver inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} {
            lappend nets [[$inst findITerm $pin_name] getNet]
        }
    }
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} {
                lappend nets [$pin getNet]
            }
        }
    }
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    detailed_route \
        -output_drc           $::env(REPORTS_DIR)/drc_eco.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -verbose 1
}

source flow/scan_nets.tcl
source flow/hold_cells.tcl

set hold [extracted_hold 0]
eco_round $hold 1
set hold [extracted_hold 1]
if {$hold < $::env(HOLD_ECO_FLOOR)} {
    eco_round $hold 0
    set hold [extracted_hold 2]
}
if {$hold < 0} {
    error "hold still misses by [expr {-$hold}] ps after the ECO rounds"
}

check_antennas -report_file $::env(REPORTS_DIR)/antenna_eco.rpt

write_db $::env(RESULTS_DIR)/eco.odb
