# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl: port slacks under one set of constraints
# ----------------------------------------------------------------------------

# Writes the setup slack (SS) or hold slack (FF) of every port that has a
# delay, and of the worst path from each clock's inputs and to its outputs,
# to CHECK_TABLE. With CHECK_REFERENCE, compares them with that table and
# exits 1 when one differs by more than 1 ps.
set sdc       $::env(REPORT_SDC)
set corner    $::env(CHECK_CORNER)
set table     $::env(CHECK_TABLE)
set tolerance 1.0

proc fail {message} {
    puts "handoff_sdc_check: $message"
    exit 2
}

switch -- $corner {
    ss      { set side max; set check setup }
    ff      { set side min; set check hold }
    default { fail "corner must be ss or ff" }
}

if {[catch {source scripts/handoff_open.tcl} message]} {
    fail "cannot time $sdc: $message"
}

# ----------------------------------------------------------------------------
# Port clocks, as the timer holds them
# ----------------------------------------------------------------------------

write_sdc -digits 6 $table.sdc
set handle [open $table.sdc]
set written [split [read $handle] \n]
close $handle

set port_clock {}
foreach line $written {
    if {![string match "set_input_delay *" $line] && ![string match "set_output_delay *" $line]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] .*\[get_ports \{([^\}]+)\}\]$} \
             $line -> direction clock port]} {
        fail "cannot read '$line'"
    }
    dict set port_clock $port [list $direction $clock]
}
if {![dict size $port_clock]} {
    fail "$sdc sets no port delay"
}

# ----------------------------------------------------------------------------
# Slack of every port and worst path of each clock's ports
# ----------------------------------------------------------------------------

# An unread input has no path, and its pin slack is its arrival negated,
# which still compares the delays.
set rows {}
set members {}
foreach object [get_ports *] {
    set port [get_full_name $object]
    if {![dict exists $port_clock $port]} {
        continue
    }
    set slack [get_property $object slack_$side]
    if {$slack ne "INF" && ![string is double -strict $slack]} {
        fail "no $check slack at $port: '$slack'"
    }
    lassign [dict get $port_clock $port] direction clock
    lappend rows [list port $port $direction $clock $slack]
    dict lappend members "$clock $direction" $object
}
if {[llength $rows] != [dict size $port_clock]} {
    fail "[dict size $port_clock] ports have a delay, but only [llength $rows] were found"
}
set rows [lsort -index 1 $rows]

foreach key [lsort [dict keys $members]] {
    lassign $key clock direction
    set ports [dict get $members $key]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set least INF
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
        set slack [get_property $end slack]
        if {$least eq "INF" || $slack < $least} {
            set least $slack
        }
    }
    lappend rows [list group $clock $direction [llength $ports] $least]
}

set handle [open $table w]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
puts "[dict size $port_clock] ports, $check slack at [string toupper $corner], written to $table"

if {![info exists ::env(CHECK_REFERENCE)]} {
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison with the reference
# ----------------------------------------------------------------------------

# {ports {name {direction clock slack}} groups {"clock direction" {count slack}}}
proc read_table {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set found {ports {} groups {}}
    foreach line [split [string trim [read $handle]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 5 || [lindex $fields 0] ni {port group}} {
            fail "$path: cannot read '$line'"
        }
        lassign $fields kind first second third fourth
        if {$kind eq "port"} {
            dict set found ports $first [list $second $third $fourth]
        } else {
            dict set found groups "$first $second" [list $third $fourth]
        }
    }
    close $handle
    return $found
}

proc apart {first second} {
    if {$first eq "INF" || $second eq "INF"} {
        return [expr {$first eq $second ? 0.0 : "INF"}]
    }
    return [expr {abs($first - $second)}]
}

set reference [read_table $::env(CHECK_REFERENCE)]
set standalone [read_table $table]
set failed 0

# Every port with the same clock and a slack within the tolerance
set largest 0.0
set largest_port ""
dict for {port fields} [dict get $reference ports] {
    lassign $fields direction clock slack
    if {![dict exists $standalone ports $port]} {
        puts "FAIL $port has no delay in $sdc"
        set failed 1
        continue
    }
    lassign [dict get $standalone ports $port] other_direction other_clock other_slack
    if {$other_direction ne $direction || $other_clock ne $clock} {
        puts "FAIL $port is $direction on $clock, but $other_direction on $other_clock in $sdc"
        set failed 1
        continue
    }
    set difference [apart $slack $other_slack]
    if {$difference eq "INF" || $difference > $tolerance} {
        puts "FAIL $port $check slack $slack ps, $other_slack ps in $sdc"
        set failed 1
    }
    if {$difference ne "INF" && $difference > $largest} {
        set largest $difference
        set largest_port $port
    }
}
dict for {port fields} [dict get $standalone ports] {
    if {![dict exists $reference ports $port]} {
        puts "FAIL $port has a delay only in $sdc"
        set failed 1
    }
}

# Worst path of each clock's inputs and outputs
puts [format "%-8s %-7s %-6s %6s %12s %12s %10s" Clock Ports Check Count Reference Standalone Difference]
dict for {group fields} [dict get $reference groups] {
    lassign $group clock direction
    lassign $fields count slack
    set other_slack INF
    if {[dict exists $standalone groups $group]} {
        set other_slack [lindex [dict get $standalone groups $group] 1]
    }
    set difference [apart $slack $other_slack]
    if {$difference eq "INF"} {
        set shown INF
    } else {
        set shown [format %.3f $difference]
    }
    puts [format "%-8s %-7s %-6s %6d %12s %12s %10s" $clock ${direction}s $check $count $slack $other_slack $shown]
    if {$difference eq "INF" || $difference > $tolerance} {
        set failed 1
    }
}
puts [format "largest port difference %.3f ps%s" $largest [expr {$largest_port eq "" ? "" : " ($largest_port)"}]]

if {$failed} {
    puts "FAIL [file tail $sdc] at [string toupper $corner] differs from the reference by more than $tolerance ps"
    exit 1
}
puts "PASS [file tail $sdc] at [string toupper $corner]: every port within $tolerance ps of the reference"
exit 0
