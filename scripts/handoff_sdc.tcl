# ----------------------------------------------------------------------------
# handoff_sdc.tcl: clock arrivals behind one mode's port budgets
# ----------------------------------------------------------------------------

# Run once a mode and corner. Writes, for every clock, the mean register
# arrival and the early and late arrival at the reference register that
# at_mean_arrival picks, which are what the timer counts port delays from.
set record $::env(HANDOFF_RECORD)
source scripts/handoff_open.tcl

set lines {}
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set mean  [mean_clock_arrival $clock]
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "at_mean_arrival gave no reference register for $clock: $words"
    }
    set pin [lindex $words 3]

    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    lappend lines [list $clock mean [format %.6f $mean] early $early late $late \
                       reference [get_full_name $pin]]
}

set handle [open $record w]
puts $handle [list sdc $::env(REPORT_SDC) libraries $::env(REPORT_LIBS)]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
