# ----------------------------------------------------------------------------
# layout_classes.tcl: setup classes or hold of a routed layout
# ----------------------------------------------------------------------------

# A final DEF with its extraction at one corner, under the constraints
# given, which may be another grade's. One corner a session, as sign-off
# times it, since the port budgets' reference arrival mixes corners
# otherwise. At SS: the class table of failing setup endpoints; at FF: the
# worst hold.
define_corners slow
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

if {$::env(REPORT_CORNER) eq "SS"} {
    source scripts/setup_classes.tcl
    setup_class_table $::env(CLASS_OUT) 0.0
    set delay max
} else {
    set delay min
}
set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1] 0]
puts [format "worst %s %s: %.1f ps, %s to %s" $delay $::env(REPORT_CORNER) [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
