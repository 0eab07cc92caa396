# ----------------------------------------------------------------------------
# place.tcl: global placement, repair and detailed placement
# ----------------------------------------------------------------------------

set stage_input scan_swap
source flow/open.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Regions or guides of a layout, where the placer left a unit away from its
# neighbours in the data flow
if {$::env(PLACE_GUIDES) ne ""} {
    source $::env(PLACE_GUIDES)
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/global_place.odb

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Added ahead of the stitching, so that the spare flops join the chains
source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location here, once the flops have their places.
if {[file exists flow/scan_stitch.tcl]} {
    source flow/scan_stitch.tcl
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port meets a buffer, never logic. Clock ports and scan_en,
# which is constant in both modes, are left to their trees.
buffer_ports

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

write_db $::env(RESULTS_DIR)/repair_design.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# Where the layout asks for it, the legalized spare cells are held in place
# from here on: on the column derivative, the repair at the clock tree stage
# placed all cells again and took the spare sets up to 10 um from their grid
# points.
if {$::env(SPARE_HOLD)} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "Spare cells held in place: $held"
}

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# The run stops on an unconstrained endpoint, an unclocked register or a
# combinational loop. Names in the SDC that match nothing are caught by the
# early sign-off run that follows placement.
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
if {[file size $setup_report] > 0} {
    puts [read [open $setup_report]]
    error "constraint check found problems, see $setup_report"
}

write_db  $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def

# ----------------------------------------------------------------------------
# Reports, SS corner with ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set summary $::env(REPORTS_DIR)/place.txt
report_design_area                                              > $summary
report_wns -digits 1                                           >> $summary
report_tns -digits 1                                           >> $summary
report_check_types -max_slew -max_capacitance -max_fanout      >> $summary
report_checks -path_delay max -group_path_count 10 -format end >> $summary
report_checks -path_delay min -group_path_count 5 -format end  >> $summary

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/place_paths.txt

# Static drop estimate at SS, for the grid. The platform gives M8 and M9 no
# resistance, which the analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD
analyze_power_grid -net VSS
