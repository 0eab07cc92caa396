# ----------------------------------------------------------------------------
# power_windows.tcl: standard-cell power of each workload window
# ----------------------------------------------------------------------------

package require json

set idle_limit_pct     15.0
set quarter_limit_pct  40.0
set min_annotated_pct  95.0
set split_tolerance_mw 0.01

set corner   $::env(POWER_CORNER)
set windows  $::env(POWER_WINDOWS)

# ----------------------------------------------------------------------------
# Libraries at the chosen corner, every Vt flavour
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_libraries.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_verilog $::env(POWER_NETLIST)
link_design niort_ecc
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

# For the cost of SLVT, the same layout with every SLVT cell taken back to
# its LVT twin (POWER_SLVT_AS_LVT=1): same wires, same activity
if {[info exists ::env(POWER_SLVT_AS_LVT)] && $::env(POWER_SLVT_AS_LVT) eq "1"} {
    set swapped 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_SL $master]} continue
        set twin [get_lib_cells -quiet */[string range $master 0 end-2]L]
        if {![llength $twin]} {
            error "no LVT twin of $master"
        }
        replace_cell $cell [lindex $twin 0]
        incr swapped
    }
    puts "swapped $swapped SLVT cells to LVT"
}

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Standard cells are the total less the Macro and Pad groups, so the SRAM
# macros are left out.
proc window_power {name} {
    global windows min_annotated_pct split_tolerance_mw cell_classes class_cells split
    read_vcd -scope $::env(POWER_SCOPE) $windows/$name.vcd

    report_activity_annotation > $windows/$name.annotation.txt
    set pins 0
    set unannotated 0
    set handle [open $windows/$name.annotation.txt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
            incr pins $count
            if {$origin eq "unannotated"} {
                incr unannotated $count
            }
        }
    }
    close $handle
    if {$pins == 0} {
        error "no activity annotation report for $name"
    }
    set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
    if {$annotated_pct < $min_annotated_pct} {
        error [format "%s: only %.1f%% of %d pins have activity" $name $annotated_pct $pins]
    }

    report_power -digits 6 > $windows/$name.power.txt
    report_power -digits 6 -format json > $windows/$name.power.json
    set handle [open $windows/$name.power.json]
    set groups [json::json2dict [read $handle]]
    close $handle
    set watts [expr {[dict get $groups Total total] - [dict get $groups Macro total] \
                     - [dict get $groups Pad total]}]
    puts [format "window %-8s %9.4f mW standard cells, %9.4f mW macros, %.1f%% of %d pins annotated" \
              $name [expr {1e3 * $watts}] [expr {1e3 * [dict get $groups Macro total]}] \
              $annotated_pct $pins]

    # Split by cell class, which must add up to the same total. The
    # timer's instance_power gives internal, switching, leakage and total
    # power of one instance, as report_power sums them.
    set scene [sta::cmd_scene]
    set sum 0.0
    foreach class $cell_classes {
        set class_watts 0.0
        foreach cell [dict get $class_cells $class] {
            set class_watts [expr {$class_watts + [lindex [sta::instance_power $cell $scene] 3]}]
        }
        dict set split $name $class [expr {1e3 * $class_watts}]
        set sum [expr {$sum + $class_watts}]
        puts [format "split %s %s %.4f" $name $class [expr {1e3 * $class_watts}]]
    }
    # Leakage of the full-load window by threshold voltage (the master's
    # suffix) and by unit
    if {$name eq "full"} {
        set by_vt {}
        set by_unit {}
        foreach class $cell_classes {
            foreach cell [dict get $class_cells $class] {
                set leakage [expr {1e3 * [lindex [sta::instance_power $cell $scene] 2]}]
                if {![regexp {_ASAP7_75t_(\w+)$} [get_property $cell ref_name] -> suffix]} {
                    error "no threshold voltage in [get_property $cell ref_name]"
                }
                set vt [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
                set unit [cell_unit [get_full_name $cell]]
                if {![dict exists $by_vt $vt]} {
                    dict set by_vt $vt 0.0
                }
                dict set by_vt $vt [expr {[dict get $by_vt $vt] + $leakage}]
                if {![dict exists $by_unit $unit]} {
                    dict set by_unit $unit 0.0
                }
                dict set by_unit $unit [expr {[dict get $by_unit $unit] + $leakage}]
            }
        }
        foreach {vt mw} $by_vt {
            puts [format "leakage vt %-6s %.4f mW" $vt $mw]
        }
        foreach unit [lsort [dict keys $by_unit]] {
            puts [format "leakage unit %-10s %.4f mW" $unit [dict get $by_unit $unit]]
        }
        puts [format "FIGURE power_full_leakage_mw %.4f" [::tcl::mathop::+ 0.0 {*}[dict values $by_vt]]]
    }
    if {abs(1e3 * ($sum - $watts)) > $split_tolerance_mw} {
        error [format "%s: the classes add up to %.4f mW, the standard cells to %.4f mW" \
                   $name [expr {1e3 * $sum}] [expr {1e3 * $watts}]]
    }
    return [expr {1e3 * $watts}]
}

# Unit of each cell from the unit picture's labels where they are given
# (POWER_CELL_UNITS, 'cell unit' a line), else the instance's first name
set cell_units {}
if {[info exists ::env(POWER_CELL_UNITS)] && $::env(POWER_CELL_UNITS) ne ""} {
    set handle [open $::env(POWER_CELL_UNITS)]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set cell_units [string map {\\ {}} [lindex $line 0]] [lindex $line 1]
        }
    }
    close $handle
    if {![dict size $cell_units]} {
        error "no cell units in $::env(POWER_CELL_UNITS)"
    }
}

proc cell_unit {name} {
    global cell_units
    set name [string map {\\ {}} $name]
    if {[dict size $cell_units]} {
        if {![dict exists $cell_units $name]} {
            error "no unit for $name"
        }
        return [dict get $cell_units $name]
    }
    set unit top
    regexp {^(u_[a-z]+)[./]} $name -> unit
    return $unit
}

# Cell classes first, for the split of every window
if {[catch {
    source [file join [file dirname [info script]] cell_classes.tcl]
    set full    [window_power full]
    set quarter [window_power quarter]
    set idle    [window_power idle]
} message]} {
    puts "power_windows: $message"
    exit 2
}
if {$full <= 0.0} {
    puts "power_windows: no full-load power"
    exit 2
}

set quarter_pct [expr {100.0 * $quarter / $full}]
set idle_pct    [expr {100.0 * $idle / $full}]

# At full load one line passes every two cycles
set line_pj [expr {$full * 2.0 * $::env(POWER_PERIOD_NS)}]

puts [format "FIGURE period_ns %.3f" $::env(POWER_PERIOD_NS)]
puts [format "FIGURE power_full_mw %.4f" $full]
puts [format "FIGURE energy_per_line_pj %.2f" $line_pj]
puts [format "FIGURE power_quarter_mw %.4f" $quarter]
puts [format "FIGURE power_idle_mw %.4f" $idle]
puts [format "FIGURE quarter_over_full_pct %.1f" $quarter_pct]
puts [format "FIGURE idle_over_full_pct %.1f" $idle_pct]
foreach window {full quarter idle} {
    foreach class $cell_classes {
        puts [format "FIGURE power_%s_%s_mw %.4f" $window $class [dict get $split $window $class]]
    }
}

set failed 0
if {$quarter_pct > $quarter_limit_pct} {
    puts [format "FAIL quarter load %.1f%% of full, above %.0f%%" $quarter_pct $quarter_limit_pct]
    set failed 1
}
if {$idle_pct > $idle_limit_pct} {
    puts [format "FAIL idle %.1f%% of full, above %.0f%%" $idle_pct $idle_limit_pct]
    set failed 1
}
if {!$failed} {
    puts [format "PASS quarter load %.1f%%, idle %.1f%% of full (%s corner)" $quarter_pct $idle_pct $corner]
}

# Full load against its budget, where one is given
if {[info exists ::env(POWER_MAX_FULL_MW)] && $::env(POWER_MAX_FULL_MW) ne ""} {
    set budget $::env(POWER_MAX_FULL_MW)
    if {$full > $budget} {
        puts [format "FAIL full load %.2f mW (%.1f pJ a line), above %.2f mW" $full $line_pj $budget]
        set failed 1
    } else {
        puts [format "PASS full load %.2f mW (%.1f pJ a line), within %.2f mW" $full $line_pj $budget]
    }
}

# Full load against a reference layout's, where one is given
if {[info exists ::env(POWER_REFERENCE_MW)] && $::env(POWER_REFERENCE_MW) ne ""} {
    set reference $::env(POWER_REFERENCE_MW)
    set tolerance $::env(POWER_REFERENCE_PCT)
    set change    [expr {100.0 * ($full - $reference) / $reference}]
    puts [format "FIGURE power_full_change_pct %.2f" $change]
    if {abs($change) > $tolerance} {
        puts [format "FAIL full load %.2f mW, %+.2f%% from %.2f mW, beyond %.1f%%" $full $change $reference $tolerance]
        set failed 1
    } else {
        puts [format "PASS full load %.2f mW, %+.2f%% from %.2f mW, within %.1f%%" $full $change $reference $tolerance]
    }
}
exit $failed
