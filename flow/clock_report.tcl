# ----------------------------------------------------------------------------
# clock_report.tcl: insertion delay, skew and SRAM clock figures
# ----------------------------------------------------------------------------

# Sourced by a stage after its parasitics are set; writes
# REPORTS_DIR/STAGE_clock.txt for the stage named in $stage.

source flow/clock_arrival.tcl

set clock_summary $::env(REPORTS_DIR)/${stage}_clock.txt
report_clock_latency -digits 1              > $clock_summary
report_clock_skew -setup -digits 1         >> $clock_summary
report_clock_skew -hold -digits 1          >> $clock_summary

set report [open $clock_summary a]

# Early and late rising arrival of a clock at a pin, at one corner
proc clock_times {clock pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------------
# Insertion delay and port register skew
# ----------------------------------------------------------------------------

# Port registers take data from an input or drive an output. Clock ports and
# scan_en, whose fanout is every flop, are left out.
set data_inputs {}
foreach port [full_names [all_inputs]] {
    if {$port ni {clk reg_clk scan_en}} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [full_names [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat]] {
    lappend port_registers "[file dirname $pin]/CLK"
}
foreach pin [full_names [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[string match */CLK $pin]} {
        lappend port_registers $pin
    }
}
set port_registers [lsort -unique $port_registers]

puts $report "\nRegister clock arrival (mean of early and late), ps"
puts $report [format "%-8s %-6s %8s %8s %8s %8s %10s %14s" \
    Clock Corner Registers Mean Least Most "Port regs" "Port skew"]
foreach clock {clk reg_clk} {
    set pins [register_clock_pins $clock]
    foreach scene {slow fast} {
        set times {}
        set mid {}
        foreach pin $pins {
            set pair [clock_times $clock $pin $scene]
            if {![llength $pair]} continue
            dict set mid $pin [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        }
        set values [dict values $mid]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst 0.0
        set counted 0
        foreach pin $port_registers {
            if {![dict exists $mid $pin]} continue
            set worst [expr {max($worst, abs([dict get $mid $pin] - $mean))}]
            incr counted
        }
        puts $report [format "%-8s %-6s %8d %8.1f %8.1f %8.1f %10d %14.1f" $clock $scene \
            [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            $counted $worst]
    }
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# Lead of each SRAM port clock over the mean of the registers that drive the
# port, late arrivals at SS
puts $report "\nSRAM port clock lead over its driving registers, SS late, ps"
puts $report [format "%-28s %6s %10s %10s %8s" SRAM Port Registers Clock Lead]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO)} {
        lappend srams [$inst getName]
    }
}
foreach inst [lsort -dictionary $srams] {
    set sram [$block findInst $inst]
    foreach kind {r w} {
        set registers [driving_registers $sram $kind]
        set driven [mean_arrival $registers]
        set clock  [pin_arrival "$inst/${kind}clk"]
        puts $report [format "%-28s %6s %10.1f %10.1f %8.1f" $inst ${kind}clk $driven $clock [expr {$driven - $clock}]]
    }
}

# ----------------------------------------------------------------------------
# Buffers in the SRAM channels
# ----------------------------------------------------------------------------

# With ten SRAMs, each pair's channel lies between the facing edges of SRAM
# j (west) and SRAM j+5 (east). With a single row, each macro's channel lies
# on its west side, as wide as the gap to the macro before it.
proc channel_buffers {x0 x1 y0 y1} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        lassign [box_centre $inst] x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr count
        }
    }
    return $count
}

set buffers 0
puts $report "\nBuffers and delay cells in the SRAM channels"
if {$::env(MACRO_COUNT) == 10} {
    for {set pair 0} {$pair < 5} {incr pair} {
        set west [[$block findInst "u_align.u_sram_${pair}.u_macro"] getBBox]
        set east [[$block findInst "u_align.u_sram_[expr {$pair + 5}].u_macro"] getBBox]
        set count [channel_buffers [$west xMax] [$east xMin] \
            [expr {max([$west yMin], [$east yMin])}] [expr {min([$west yMax], [$east yMax])}]]
        puts $report [format "pair %d  %4d" $pair $count]
        incr buffers $count
    }
} else {
    set first [[$block findInst "u_align.u_sram_0.u_macro"] getBBox]
    set gap   [expr {[[[$block findInst "u_align.u_sram_1.u_macro"] getBBox] xMin] - [$first xMax]}]
    for {set index 0} {$index < $::env(MACRO_COUNT)} {incr index} {
        set box [[$block findInst "u_align.u_sram_${index}.u_macro"] getBBox]
        set count [channel_buffers [expr {[$box xMin] - $gap}] [$box xMin] [$box yMin] [$box yMax]]
        puts $report [format "macro %d %4d" $index $count]
        incr buffers $count
    }
}
puts $report [format "total   %4d" $buffers]
close $report
