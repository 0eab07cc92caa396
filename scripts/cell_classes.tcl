# ----------------------------------------------------------------------------
# cell_classes.tcl: standard cells sorted by their role
# ----------------------------------------------------------------------------

set cell_classes {flops clock_tree delay_cells other_buffers logic}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The clock network is taken from the timer, so tree buffers, clock gates
# and the reg_clk delay buffers are found by what they carry, whatever their
# names. A dummy load of the tree builder drives nothing, so an input pin on
# the network is enough.
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in {clk reg_clk}} {
            lappend clock_pins $pin
            break
        }
    }
}
if {![llength $clock_pins]} {
    error "no pin carries clk or reg_clk"
}

set clock_cells {}
foreach cell [get_cells -of_objects $clock_pins] {
    dict set clock_cells [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# SRAMs and other macros are left out, like the standard-cell totals, and
# so are tap, fill and decap cells, which have no Liberty view.
set class_cells {}
foreach class $cell_classes {
    dict set class_cells $class {}
}
foreach cell [get_cells *] {
    if {[get_property $cell liberty_cell] in {NULL {}}} continue
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        set class flops
    } elseif {[dict exists $clock_cells [get_full_name $cell]]} {
        set class clock_tree
    } elseif {[regexp {^HB[1-4]xp67_} $master]} {
        set class delay_cells
    } elseif {[string match BUF* $master]} {
        set class other_buffers
    } else {
        set class logic
    }
    dict lappend class_cells $class $cell
}
