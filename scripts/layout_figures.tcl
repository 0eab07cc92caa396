# ----------------------------------------------------------------------------
# layout_figures.tcl: cell counts, areas and wire length of a layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_final.tcl]

package require json

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set lines {}

proc title {text} {
    global lines
    lappend lines "" [string repeat - 72] $text [string repeat - 72]
}

proc row {label count area} {
    global lines
    lappend lines [format "%-32s %8d %12.3f" $label $count $area]
}

proc header {label} {
    global lines
    lappend lines [format "%-32s %8s %12s" $label Cells "Area um2"]
}

# Count and area of a list of cells
proc tally {cells} {
    global master_area
    set area 0.0
    foreach cell $cells {
        set area [expr {$area + [dict get $master_area [get_property $cell ref_name]]}]
    }
    return [list [llength $cells] $area]
}

# ----------------------------------------------------------------------------
# Master areas from the LEF outlines
# ----------------------------------------------------------------------------

set master_area {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        dict set master_area [$master getName] \
            [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Sign-off figures of the same layout
# ----------------------------------------------------------------------------

# A sign-off report is used only if it names this DEF among its inputs,
# because an older run may lie in the build folder.
set signoff {}
set signoff_note "No sign-off report was given."
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) ne ""} {
    if {![file exists $::env(SIGNOFF_REPORT)]} {
        set signoff_note "No sign-off report $::env(SIGNOFF_REPORT) was found."
    } else {
        set handle [open $::env(SIGNOFF_REPORT)]
        set report [json::json2dict [read $handle]]
        close $handle
        set layout_hash [lindex [exec sha256sum $::env(REPORT_DEF)] 0]
        if {$layout_hash in [dict values [dict get $report inputs]]} {
            set signoff [dict get $report figures]
            set signoff_note "Sign-off figures are from $::env(SIGNOFF_REPORT)."
        } else {
            set signoff_note "The sign-off report $::env(SIGNOFF_REPORT) is of another layout and was not used."
        }
    }
}

lappend lines "Layout figures of [$block getName]" \
    "Layout      $::env(REPORT_DEF)" \
    "Hold paths  $::env(REPORT_SPEF), constraints $::env(REPORT_SDC)" \
    $signoff_note

# ----------------------------------------------------------------------------
# Placed cells
# ----------------------------------------------------------------------------

set physical_cells $::env(PHYSICAL_CELLS)
set physical_count 0
set placed {standard {0 0.0} sram {0 0.0}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_cells} {
        incr physical_count
        continue
    }
    set kind [expr {[$master isBlock] ? "sram" : "standard"}]
    lassign [dict get $placed $kind] count area
    dict set placed $kind [list [incr count] [expr {$area + [dict get $master_area [$master getName]]}]]
}
lassign [dict get $placed standard] standard_count standard_area
lassign [dict get $placed sram] sram_count sram_area

title "Placed cells"
lappend lines "Tap, fill and decap cells (PHYSICAL_CELLS) are left out: $physical_count."
header Set
row "standard cells" $standard_count $standard_area
row "SRAM macros" $sram_count $sram_area
row "total" [expr {$standard_count + $sram_count}] [expr {$standard_area + $sram_area}]
if {[dict exists $signoff placed_cells] && [dict exists $signoff cell_area_um2]} {
    set count_difference [expr {$standard_count - [dict get $signoff placed_cells]}]
    set area_difference  [expr {$standard_area - [dict get $signoff cell_area_um2]}]
    row "sign-off (placed_cells)" [dict get $signoff placed_cells] [dict get $signoff cell_area_um2]
    if {$count_difference == 0 && abs($area_difference) < 0.001} {
        lappend lines "Sign-off counts the standard cells alone, as above."
    } else {
        lappend lines [format "The standard cells differ from sign-off by %d cells and %.3f um2." \
                           $count_difference $area_difference]
    }
}

# ----------------------------------------------------------------------------
# Standard cells by class
# ----------------------------------------------------------------------------

# Sets cell_classes, class_cells and clock_pins
source [file join [file dirname [info script]] cell_classes.tcl]

title "Standard cells by class, as in the power split"
header Class
set class_total {0 0.0}
foreach class $cell_classes {
    lassign [tally [dict get $class_cells $class]] count area
    row $class $count $area
    set class_total [list [expr {[lindex $class_total 0] + $count}] [expr {[lindex $class_total 1] + $area}]]
}
row total {*}$class_total
if {[lindex $class_total 0] != $standard_count} {
    error "the classes hold [lindex $class_total 0] cells, the layout $standard_count standard cells"
}

# ----------------------------------------------------------------------------
# Routed wire length
# ----------------------------------------------------------------------------

# Clock nets are taken from the timer's clock network, as the clock-tree
# cells are. The DEF's USE CLOCK is not used, because the nets of the SRAM
# clock gates, added after the tree was built, lack it.
set clock_nets {}
foreach net [get_nets -of_objects $clock_pins] {
    dict set clock_nets [[sta::sta_to_db_net $net] getName] 1
}

set wiring {signal {0 0 0} clock {0 0 0}}
set unwired 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walk  [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set kind [expr {[dict exists $clock_nets [$net getName]] ? "clock" : "signal"}]
    lassign [dict get $wiring $kind] nets length vias
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unwired
    } else {
        $walk begin $wire
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} {
                    incr vias
                } else {
                    incr length [$segment getLength]
                }
            }
        }
    }
    dict set wiring $kind [list $nets $length $vias]
}

title "Routed wire length of the signal nets, clock nets apart"
lappend lines [format "%-32s %8s %12s %8s" Kind Nets "Length um" Vias]
set wiring_total {0 0 0}
foreach kind {signal clock} {
    lassign [dict get $wiring $kind] nets length vias
    lappend lines [format "%-32s %8d %12.3f %8d" $kind $nets [expr {double($length) / $dbu}] $vias]
    set wiring_total [lmap sum $wiring_total value [list $nets $length $vias] {expr {$sum + $value}}]
}
lassign $wiring_total nets length vias
lappend lines [format "%-32s %8d %12.3f %8d" total $nets [expr {double($length) / $dbu}] $vias]
if {[dict exists $signoff wire_length_um] && [dict exists $signoff vias]} {
    lappend lines [format "%-32s %8s %12.3f %8d" "sign-off (wire_length_um)" - \
                       [dict get $signoff wire_length_um] [dict get $signoff vias]]
}
lappend lines "Nets without wires: $unwired."

# ----------------------------------------------------------------------------
# Hold repair by endpoint class
# ----------------------------------------------------------------------------

# Sets buffers, assigned, endpoints and searched
source [file join [file dirname [info script]] hold_paths.tcl]

set hold_classes {input_port output_port internal scan_chain sram_pin cross_clock unconstrained}
set class_buffers {}
foreach class $hold_classes {
    dict set class_buffers $class {}
}
dict for {name record} $assigned {
    set class [lindex $record 0]
    if {$class ni $hold_classes} {
        error "hold buffer $name has the unknown class $class"
    }
    dict lappend class_buffers $class [get_cells $name]
}

title "Hold-repair cells (hold*) by endpoint class"
header Class
foreach class $hold_classes {
    row $class {*}[tally [dict get $class_buffers $class]]
}
row total {*}[tally [get_cells hold*]]

# ----------------------------------------------------------------------------
# Port buffers by master
# ----------------------------------------------------------------------------

title "Port buffers (input*, output*) by master"
header "Side and master"
foreach side {input output} {
    set by_master {}
    foreach cell [get_cells $side*] {
        dict lappend by_master [get_property $cell ref_name] $cell
    }
    foreach master [lsort [dict keys $by_master]] {
        row "$side $master" {*}[tally [dict get $by_master $master]]
    }
    row "$side total" {*}[tally [get_cells $side*]]
}

# ----------------------------------------------------------------------------
# Delay cells by place
# ----------------------------------------------------------------------------

set delay_masters {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set places {hold_repair {} port_buffer {} other {}}
foreach cell [get_cells *] {
    if {![regexp {^HB[1-4]xp67_} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    if {[string match hold* $name]} {
        dict lappend places hold_repair $cell
    } elseif {[string match input* $name] || [string match output* $name]} {
        dict lappend places port_buffer $cell
    } else {
        dict lappend places other $cell
    }
}

title "Delay cells (HB*) by place"
lappend lines [format "%-32s %8s %12s%s" Place Cells "Area um2" [join [lmap master $delay_masters {format %9s $master}] ""]]
set delay_total {}
foreach place {hold_repair port_buffer other} {
    set sizes {}
    foreach master $delay_masters {
        set count 0
        foreach cell [dict get $places $place] {
            if {[string match ${master}_* [get_property $cell ref_name]]} {
                incr count
            }
        }
        append sizes [format %9d $count]
    }
    lassign [tally [dict get $places $place]] count area
    lappend lines [format "%-32s %8d %12.3f%s" [string map {_ " "} $place] $count $area $sizes]
    lappend delay_total {*}[dict get $places $place]
}
row total {*}[tally $delay_total]

# ----------------------------------------------------------------------------
# Clock tree by master
# ----------------------------------------------------------------------------

title "Clock-tree cells by master"
header Master
set by_master {}
foreach cell [dict get $class_cells clock_tree] {
    dict lappend by_master [get_property $cell ref_name] $cell
}
foreach master [lsort [dict keys $by_master]] {
    row $master {*}[tally [dict get $by_master $master]]
}
row total {*}[tally [dict get $class_cells clock_tree]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set output [open $::env(FIGURES_OUT) w]
puts $output [join $lines \n]
close $output
puts "layout figures written to $::env(FIGURES_OUT)"
