# ----------------------------------------------------------------------------
# hold_gap.tcl: worst hold slack of every endpoint at one stage
# ----------------------------------------------------------------------------

set stage  $::env(HOLD_GAP_STAGE)
set table  $::env(HOLD_GAP_OUT)
set marked [clock milliseconds]

proc lap {step} {
    global marked
    set now [clock milliseconds]
    puts [format "hold_gap: %-10s %6.1f s" $step [expr {($now - $marked) / 1000.0}]]
    set marked $now
}

# ----------------------------------------------------------------------------
# Layout and parasitics, as the stage had them
# ----------------------------------------------------------------------------

switch -- $stage {
    global_route {
        set sdc         $::env(SDC_FILE)
        set stage_input global_route
        set corners     {slow fast}
        set ::clock_tree_built 1
        source flow/open.tcl
        lap load

        # The saved guides hold the global routes. Without them the design
        # is routed again with the flow's settings.
        set routed 0
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                set routed 1
                break
            }
        }
        if {!$routed} {
            puts "hold_gap: $stage_input.odb has no global routes, routing it again"
            set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
            set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                $::env(ROUTING_ADJUSTMENT)
            global_route
        }
        estimate_parasitics -global_routing
        lap parasitics
        set scenes {slow SS fast FF}
    }
    final -
    extracted {
        set sdc $::env(REPORT_SDC)
        foreach file [list $::env(REPORT_DEF) $::env(REPORT_SPEF) $sdc] {
            if {![file exists $file]} {
                error "$file not found"
            }
        }

        source [file join [file dirname [info script]] load_final.tcl]
        lap load
        set scenes [list {} $::env(HOLD_GAP_CORNER)]
    }
    default {
        error "HOLD_GAP_STAGE must be global_route, extracted or final, not $stage"
    }
}

# ----------------------------------------------------------------------------
# Endpoint class, by the worst hold path
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] path_class.tcl]

# ----------------------------------------------------------------------------
# Worst hold path of each endpoint, a corner at a time
# ----------------------------------------------------------------------------

set output [open $table w]
puts $output [format "# %s %s" $stage [file rootname [file tail $sdc]]]
puts $output [format "# %-58s %-6s %10s %-12s %s" Endpoint Corner Slack Class Startpoint]
foreach {scene corner} $scenes {
    set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set paths [find_timing_paths -path_delay min {*}$scene_option -group_path_count 10000000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no hold paths at $corner"
    }
    foreach path $paths {
        puts $output [format "%-60s %-6s %10.3f %-12s %s" [get_full_name [get_property $path endpoint]] $corner \
            [get_property $path slack] [path_class $path] [get_full_name [get_property $path startpoint]]]
    }
    puts "hold_gap: $corner [llength $paths] endpoints"
    lap search
}
close $output
