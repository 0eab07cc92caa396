# ----------------------------------------------------------------------------
# route.tcl: global route, repair, fill and detailed route
# ----------------------------------------------------------------------------

set stage_input cts
set corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, since M8 and M9 carry the grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

# New and moved cells get their routes again at the end of the session.
estimate_parasitics -global_routing
output_budgets_as_signoff
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

source flow/slvt_assign.tcl
assign_slvt $::env(SLVT_MARGIN_ROUTE) 3 global_routing

# The delay cells serve hold alone. Open to setup repair, they became the
# buffers of half the output ports after the clock tree.
unset_dont_use $::env(HOLD_BUF_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

detailed_placement
check_placement -verbose
global_route -end_incremental

check_antennas -report_file $::env(REPORTS_DIR)/antenna_global.rpt

write_db $::env(RESULTS_DIR)/global_route.odb

set stage global_route
estimate_parasitics -global_routing
output_budgets_as_signoff
stage_report $stage
source flow/clock_report.tcl

# Detailed routing only goes on from a global route whose timing is close.
proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 1]
    regexp {([-0-9.]+)\s*$} $text -> slack
    return $slack
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "Global route: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
if {$setup < -$::env(ROUTE_SLACK_LIMIT) || $hold < -$::env(ROUTE_SLACK_LIMIT)} {
    error "timing at global route is off by more than $::env(ROUTE_SLACK_LIMIT) ps"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, so that the router sees the decap
# cells' metal.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc           $::env(REPORTS_DIR)/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

write_db $::env(RESULTS_DIR)/routed.odb
