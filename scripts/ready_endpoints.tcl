# ----------------------------------------------------------------------------
# ready_endpoints.tcl: endpoints that the late host inputs reach, at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

# ----------------------------------------------------------------------------
# Ports and the clock gates each may enable
# ----------------------------------------------------------------------------

# The encoder's input gates open on host_wr_valid alone, so the write
# ports may reach their enables and no other.
set encoder_gates {}
for {set input 0} {$input < 8} {incr input} {
    lappend encoder_gates "u_encode.g_input\[$input\].u_clock_gate.u_icg"
}
set allowed_gates [dict create host_rd_ready {} host_wr_valid $encoder_gates host_wr_last $encoder_gates]

# Sequential masters of the kit: a path from a port ends at their inputs
set sequential {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)}

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc endpoint_class {master pin} {
    regsub {\[[0-9]+\]$} $pin "" pin
    if {[string match ICG* $master]} {
        return "clock gate $pin"
    } elseif {[regexp {^(ASYNC_DFF|DFF|SDF)} $master]} {
        return "flop $pin"
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        return "latch $pin"
    } elseif {[string match fakeregfile* $master]} {
        return "SRAM $pin"
    }
    return "$master/$pin"
}

# ----------------------------------------------------------------------------
# Timed endpoints
# ----------------------------------------------------------------------------

# Worst path to each endpoint in the fan-out of each port
set rows {}
set timed_gates [dict create]
foreach port [dict keys $allowed_gates] {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 \
                   -endpoint_path_count 1]
    if {![llength $paths]} {
        puts "ready_endpoints: no timed path from $port"
        exit 2
    }
    foreach path $paths {
        set pin   [get_property $path endpoint]
        set name  [plain_name [get_full_name $pin]]
        set slack [get_property $path slack]
        if {[get_property $pin is_port]} {
            set class "output port"
            set kind  output
        } else {
            set instance [get_cells -of_objects $pin]
            set cell     [get_property $instance ref_name]
            set pin_name [get_property $pin lib_pin_name]
            set class    [endpoint_class $cell $pin_name]
            set kind     "$cell/$pin_name"
            if {[string match ICG* $cell]} {
                dict set timed_gates $port "[plain_name [get_full_name $instance]]/$pin_name" $slack
            }
        }
        regsub {\[[0-9]+\]} [regsub {\$_.*$} $name ""] {[*]} group
        lappend rows [list $port $slack $class $group $kind]
    }
}

# ----------------------------------------------------------------------------
# Gate enables in the netlist
# ----------------------------------------------------------------------------

# Every clock gate input that the port's net reaches through combinational
# cells, whatever the constraints time. A gate enable reached here and not
# in the timing above would otherwise go unchecked.
set block [ord::get_db_block]
set netlist_gates [dict create]
foreach port [dict keys $allowed_gates] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "ready_endpoints: port $port has no net"
        exit 2
    }
    dict set netlist_gates $port {}
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set instance [$iterm getInst]
            set master   [[$instance getMaster] getName]
            if {[string match ICG* $master]} {
                dict lappend netlist_gates $port "[plain_name [$instance getName]]/[[$iterm getMTerm] getName]"
            } elseif {[regexp $sequential $master] || [[$instance getMaster] isBlock]} {
                continue
            } else {
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

# One line a port and endpoint class, then one a port and register group
set classes [dict create]
set groups  [dict create]
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row port slack class group kind
    foreach {table key} [list classes [list $port $class] groups [list $port $group]] {
        if {[dict exists [set $table] $key]} {
            dict set $table $key count [expr {[dict get [set $table] $key count] + 1}]
        } else {
            dict set $table $key [dict create count 1 worst $slack kind $kind]
        }
    }
}

foreach port [dict keys $allowed_gates] {
    set reached [llength [lsearch -all -index 0 $rows $port]]
    set gates   [dict size [expr {[dict exists $timed_gates $port] ? [dict get $timed_gates $port] : {}}]]
    puts [format "Endpoints reached from %s: %d, clock gate enables among them: %d" $port $reached $gates]
}
puts ""
puts [format "%-14s %-24s %6s %9s" Port "Endpoint class" Count "Worst ps"]
dict for {key values} $classes {
    lassign $key port class
    puts [format "%-14s %-24s %6d %9.1f" $port $class [dict get $values count] [dict get $values worst]]
}

puts ""
puts [format "%-14s %-56s %9s  %s" Port "Clock gate input" "Slack ps" Verdict]
set failures {}
foreach port [dict keys $allowed_gates] {
    set timed [expr {[dict exists $timed_gates $port] ? [dict get $timed_gates $port] : {}}]
    foreach gate_pin [lsort -unique [concat [dict keys $timed] [dict get $netlist_gates $port]]] {
        set gate [string range $gate_pin 0 [expr {[string last / $gate_pin] - 1}]]
        if {![dict exists $timed $gate_pin]} {
            set slack untimed
            set verdict "FAIL, not timed"
            lappend failures "FAIL $port reaches clock gate $gate_pin with no timed path"
        } else {
            set slack [format %.1f [dict get $timed $gate_pin]]
            if {$gate in [dict get $allowed_gates $port]} {
                set verdict allowed
            } else {
                set verdict FAIL
                lappend failures "FAIL $port reaches clock gate $gate_pin"
            }
        }
        if {$gate_pin ni [dict get $netlist_gates $port]} {
            puts "ready_endpoints: $gate_pin is timed from $port but not found in its fan-out"
            exit 2
        }
        puts [format "%-14s %-56s %9s  %s" $port $gate_pin $slack $verdict]
    }
}

puts ""
puts [format "%-14s %-60s %6s %9s  %s" Port "Register group" Count "Worst ps" "Cell/pin of the worst"]
dict for {key values} $groups {
    lassign $key port group
    puts [format "%-14s %-60s %6d %9.1f  %s" $port $group [dict get $values count] [dict get $values worst] \
              [dict get $values kind]]
}

puts ""
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts "PASS host_wr_valid and host_wr_last reach only the encoder input gates, host_rd_ready no clock gate"
