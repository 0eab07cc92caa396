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
