# ----------------------------------------------------------------------------
# trial_route_classes.tcl: setup classes on global routes, by repair step
# ----------------------------------------------------------------------------

# The route stage's global route and setup repair, with the class table of
# failing endpoints before repair, after the repair with LVT alone and after
# the SLVT swap. Nothing is saved.
set stage_input cts
set corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source scripts/setup_classes.tcl
source flow/slvt_assign.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route
estimate_parasitics -global_routing

set prefix $::env(REPORTS_DIR)/trial_global_route
setup_class_table ${prefix}_unrepaired.txt 0.0

global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
setup_class_table ${prefix}_lvt.txt 20.0

assign_slvt $::env(SLVT_MARGIN_ROUTE) 3 global_routing ${prefix}_slvt.txt
setup_class_table ${prefix}_slvt_table.txt 20.0
global_route -end_incremental
