# ----------------------------------------------------------------------------
# guides_lib.tcl: unit table, keep-out box and fences for region scripts
# ----------------------------------------------------------------------------

# Sourced by a layout's region script (PLACE_GUIDES). Each region is a
# fence: its units' cells are placed inside it, every other cell outside.
# A cell's unit is read from the table that scripts/unit_cells.py writes
# from the floorplan's netlist. Clock and repair buffers, added later, join
# no region.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The keep-out, from its placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$keepout eq ""} {
    error "no placement blockage of the keep-out found"
}
lassign $keepout keep_left keep_bottom keep_right keep_top

# Units of the cells
set unit_of {}
set table [open $::env(RESULTS_DIR)/units.txt]
while {[gets $table line] >= 0} {
    # Names keep their escapes, as the database gives them: split, not
    # read as a list
    lassign [split $line " "] name unit
    dict set unit_of $name $unit
}
close $table

proc fence {name units boxes} {
    set region [odb::dbRegion_create $::block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        set cell [$inst getName]
        if {[dict exists $::unit_of $cell] && [dict get $::unit_of $cell] in $units} {
            $group addInst $inst
            incr count
        }
    }
    puts "Fence $name: $count cells of [join $units {, }] in [llength $boxes] box(es)"
}
