# ----------------------------------------------------------------------------
# handoff_open.tcl: final layout at one corner, clocks propagated
# ----------------------------------------------------------------------------

source scripts/load_final.tcl

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# A load set after the SPEF is timed wrongly until the SPEF is read again.
read_spef $::env(REPORT_SPEF)
