# ----------------------------------------------------------------------------
# port_hold.tcl: input port buffers sized for hold
# ----------------------------------------------------------------------------

# Sourced by cts.tcl ahead of hold repair. Every input port register needs
# about 20 to 40 ps of data delay at FF. Its port buffer is swapped for the
# smallest delay cell that gives that delay, so that one cell serves both
# jobs. Hold repair then adds cells only where even the slowest one falls
# short. A swap that would leave less than PORT_SETUP_MARGIN of setup slack
# is undone.

# Buffers on the input ports, clocks and constants left out
proc input_port_buffers {} {
    set block [ord::get_db_block]
    set buffers {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend buffers $inst
            }
        }
    }
    return $buffers
}

proc output_slack {inst kind} {
    set slack [get_property [get_pins [$inst getName]/Y] slack_$kind]
    if {$slack eq "" || $slack eq "INF"} {
        return 1e6
    }
    return $slack
}

set delay_masters {}
foreach name $::env(HOLD_BUF_CELLS) {
    lappend delay_masters [[ord::get_db] findMaster $name]
}

set sized {}
foreach inst [input_port_buffers] {
    if {[output_slack $inst min] >= $::env(PORT_HOLD_MARGIN)} continue
    set original [$inst getMaster]
    set kept $original
    foreach master $delay_masters {
        $inst swapMaster $master
        if {[output_slack $inst max] < $::env(PORT_SETUP_MARGIN)} break
        set kept $master
        if {[output_slack $inst min] >= $::env(PORT_HOLD_MARGIN)} break
    }
    $inst swapMaster $kept
    if {$kept ne $original} {
        dict incr sized [$kept getName]
    }
}
dict for {name count} $sized {
    puts [format "port buffers sized for hold: %5d %s" $count $name]
}
