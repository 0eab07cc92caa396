# ----------------------------------------------------------------------------
# setup_classes.tcl: failing setup endpoints by clock, unit and class
# ----------------------------------------------------------------------------

proc instance_of {pin_name} {
    set slash [string last / $pin_name]
    if {$slash < 0} {
        return ""
    }
    return [string range $pin_name 0 $slash-1]
}

proc unit_of {name} {
    if {$name eq ""} {
        return port
    }
    if {[regexp {^(u_[a-z]+)} $name unit]} {
        return $unit
    }
    return top
}

proc is_sram {instance} {
    if {$instance eq ""} {
        return 0
    }
    return [expr {[get_property [get_cells $instance] ref_name] eq $::env(MACRO)}]
}

proc is_gate_enable {pin_name} {
    set instance [instance_of $pin_name]
    if {$instance eq ""} {
        return 0
    }
    return [expr {[string match ICG* [get_property [get_cells $instance] ref_name]] && [regexp {/(ENA|SE)$} $pin_name]}]
}

# One class a path, from its two ends
proc setup_class {path} {
    set start     [get_full_name [get_property $path startpoint]]
    set end       [get_full_name [get_property $path endpoint]]
    set start_at  [instance_of $start]
    set end_at    [instance_of $end]
    set start_unit [unit_of $start_at]
    set end_unit   [unit_of $end_at]
    set clock     [get_full_name [get_property $path endpoint_clock]]
    set launch    [get_full_name [get_property $path startpoint_clock]]

    if {$clock eq "reg_clk" || $launch eq "reg_clk"} {
        if {$start_at eq ""} { return "register clock: input port" }
        if {$end_at eq ""}   { return "register clock: output port" }
        if {$clock ne $launch} { return "register clock: crossing" }
        return "register clock: internal"
    }
    if {$start_at eq "" && [is_gate_enable $end]} { return "input port to gate enable" }
    if {$start_at eq ""}                          { return "input port to register" }
    if {$end_at eq ""}                            { return "register to output port" }
    if {[is_sram $end_at]}                        { return "SRAM input" }
    if {[is_sram $start_at]}                      { return "SRAM read to XOR tree" }
    if {$start_unit eq "u_syndrome" && $end_unit eq "u_locate"} { return "syndrome to locator tables" }
    if {$start_unit eq "u_locate" && $end_unit eq "u_correct"}  { return "located position to correction" }
    if {[is_gate_enable $end]}                    { return "gate enable: $end_unit" }
    return "internal: $start_unit to $end_unit"
}

# Table of failing endpoints at SS, worst path to each
proc setup_class_table {file {limit 0.0} {count 100000}} {
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
                   -slack_max $limit]
    set table [dict create]
    foreach path $paths {
        set clock [get_full_name [get_property $path endpoint_clock]]
        set end   [get_full_name [get_property $path endpoint]]
        set key   [list $clock [unit_of [instance_of $end]] [setup_class $path]]
        set slack [get_property $path slack]
        if {[dict exists $table $key]} {
            lassign [dict get $table $key] number worst example
            incr number
            if {$slack < $worst} {
                set worst $slack
                set example "[get_full_name [get_property $path startpoint]] -> $end"
            }
            dict set table $key [list $number $worst $example]
        } else {
            dict set table $key [list 1 $slack "[get_full_name [get_property $path startpoint]] -> $end"]
        }
    }

    set handle [open $file w]
    puts $handle [format "Setup endpoints at SS with slack below %.1f ps: %d" $limit [llength $paths]]
    puts $handle ""
    puts $handle [format "%-8s %-11s %-36s %6s %9s  %s" Clock Unit Class Count "Worst ps" "Worst path"]
    set rows {}
    dict for {key value} $table {
        lappend rows [concat $key $value]
    }
    foreach row [lsort -real -index 4 $rows] {
        lassign $row clock unit class number worst example
        puts $handle [format "%-8s %-11s %-36s %6d %9.1f  %s" $clock $unit $class $number $worst $example]
    }
    close $handle
}
