# ----------------------------------------------------------------------------
# load_final.tcl: final layout at one corner for timing
# ----------------------------------------------------------------------------

suppress_message STA 1212

foreach lef $::env(REPORT_LEFS) {
    read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_def $::env(REPORT_DEF)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
