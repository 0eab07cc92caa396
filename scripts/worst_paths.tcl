# ----------------------------------------------------------------------------
# worst_paths.tcl: worst register and SRAM paths of a corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

set srams [get_cells -hierarchical -filter "ref_name == $::env(MACRO)"]
if {[llength $srams] != $::env(MACRO_COUNT)} {
    error "expected $::env(MACRO_COUNT) SRAMs, found [llength $srams]"
}

# ----------------------------------------------------------------------------
# Worst path of each kind
# ----------------------------------------------------------------------------

set inputs  [get_pins -of_objects $srams -filter "direction == input && !is_clock"]

puts "\nWorst path between registers"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
    -format full_clock_expanded -digits 1
set outputs [get_pins -of_objects $srams -filter "direction == output"]

puts "\nWorst write path, into the SRAM inputs (setup)"
report_checks -to $inputs -path_delay max -format full_clock_expanded -digits 1
puts "\nWorst read path, from the SRAM outputs (setup)"
report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 1
puts "\nWorst hold path into the SRAM inputs"
report_checks -to $inputs -path_delay min -format full_clock_expanded -digits 1

# ----------------------------------------------------------------------------
# Worst slack of each SRAM
# ----------------------------------------------------------------------------

proc worst {paths} {
    if {![llength $paths]} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

puts "\nWorst slack of each SRAM, ps"
puts [format "%-28s %10s %10s %10s %10s" SRAM "Write" "Read" "Write hold" "Read hold"]
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
    set cell_inputs  [get_pins -of_objects [get_cells $sram] -filter "direction == input && !is_clock"]
    set cell_outputs [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    puts [format "%-28s %10s %10s %10s %10s" $sram \
        [worst [find_timing_paths -to $cell_inputs -path_delay max]] \
        [worst [find_timing_paths -through $cell_outputs -path_delay max]] \
        [worst [find_timing_paths -to $cell_inputs -path_delay min]] \
        [worst [find_timing_paths -through $cell_outputs -path_delay min]]]
}

# ----------------------------------------------------------------------------
# SRAM port table
# ----------------------------------------------------------------------------

# For each port: its clock lead (mean clock arrival at the registers that
# drive the port's inputs, less the arrival at the port's clock pin), the
# worst setup and hold of the paths into the port's inputs and, for a read
# port, out of its data, and the enable setup of the port's clock gate.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk arrival at $pin"
    }
    return $late
}

proc slack_of {paths} {
    if {![llength $paths]} {
        error "no path"
    }
    return [get_property [lindex $paths 0] slack]
}

puts "\nSRAM ports, ps"
puts [format "%-28s %-6s %8s %8s %8s %10s" SRAM Port Lead Setup Hold "Gate setup"]
foreach sram [lsort -dictionary [lmap cell $srams {get_full_name $cell}]] {
    set unit [file rootname $sram]
    foreach kind {w r} port {write read} {
        set ins [get_pins "$sram/${kind}*_in*"]
        set registers {}
        foreach start [get_fanin -to $ins -startpoints_only -flat] {
            set name [get_full_name $start]
            if {[string match */CLK $name]} {
                lappend registers $name
            }
        }
        set registers [lsort -unique $registers]
        if {![llength $registers]} {
            error "no register drives $sram $port port"
        }
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [clock_arrival $pin]}]
        }
        set lead [expr {$sum / [llength $registers] - [clock_arrival "$sram/${kind}clk"]}]
        set setup [slack_of [find_timing_paths -to $ins -path_delay max]]
        set hold  [slack_of [find_timing_paths -to $ins -path_delay min]]
        if {$kind eq "r"} {
            set outs  [get_pins "$sram/rdata_out*"]
            set setup [expr {min($setup, [slack_of [find_timing_paths -through $outs -path_delay max]])}]
            set hold  [expr {min($hold, [slack_of [find_timing_paths -through $outs -path_delay min]])}]
        }
        set gate [slack_of [find_timing_paths -to [get_pins "$unit.u_${port}_gate.u_icg/ENA"] -path_delay max]]
        puts [format "%-28s %-6s %8.1f %8.1f %8.1f %10.1f" $sram $port $lead $setup $hold $gate]
    }
}
