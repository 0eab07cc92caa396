# ----------------------------------------------------------------------------
# final.tcl: final database, netlist and routed timing
# ----------------------------------------------------------------------------

set stage_input eco
set corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/stage_report.tcl

global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
set final $::env(RESULTS_DIR)/final
file mkdir $final
write_db      $final/$::env(DESIGN_NAME).odb
write_def     $final/$::env(DESIGN_NAME).def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $final/$::env(DESIGN_NAME).v

# ----------------------------------------------------------------------------
# Routed timing at SS and FF
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(DESIGN_NAME).spef
read_spef  $final/$::env(DESIGN_NAME).spef
output_budgets_as_signoff

set stage final
stage_report $stage
source flow/clock_report.tcl
