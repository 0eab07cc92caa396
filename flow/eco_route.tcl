# ----------------------------------------------------------------------------
# eco_route.tcl: route an ECO's nets around the held wiring
# ----------------------------------------------------------------------------

# The router moves neighbouring nets and clock trunks even when their wires
# are FIXED, and it crashes on a routed database. This session therefore
# starts from the patched DEF and turns every net that is not listed into a
# special net, whose shapes the router can neither move nor rip up.

set_thread_count $::env(ECO_THREADS)

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

# A listed name may be spelt as in the DEF or without its escapes, as a
# netlist gives it. The escapes stay in the database's names, so the plain
# spelling is looked up here and must name exactly one net.
set plain_names {}
foreach net [$block getNets] {
    dict lappend plain_names [string map {\\ {}} [$net getName]] $net
}

set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" && [dict exists $plain_names $name]} {
        set matches [dict get $plain_names $name]
        if {[llength $matches] > 1} {
            error "ECO net $name matches [llength $matches] nets of $::env(ECO_DEF)"
        }
        set net [lindex $matches 0]
    }
    if {$net eq "NULL"} {
        error "ECO net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "ECO net $name is a special or supply net"
    }
    dict set eco_nets [$net getName] $net
}
close $file
if {[dict size $eco_nets] == 0} {
    error "$::env(ECO_NETS) lists no nets"
}

# Wiring that a listed net still carries is dropped, so that the net is
# routed in one piece.
set dropped 0
dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}

# A listed clock net is routed as a signal net, without the clock tree's
# non-default rule. Release 1.3 gives the rule to 19 nets ahead of its clock
# gates and to none behind them, and held wires would keep only the default
# spacing to the net in any case.
set unruled 0
dict for {name net} $eco_nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr unruled
    }
}
puts [format "ECO nets: %d listed, %d with old wiring dropped, %d without their non-default rule" \
          [dict size $eco_nets] $dropped $unruled]

# ----------------------------------------------------------------------------
# Nets over the new cells' pins
# ----------------------------------------------------------------------------

# A new cell sits in sites that held only fill, often under held M2 wires
# and beside held vias on M1, which can leave a pin without an access
# point. A held net with an M1 or M2 shape within 40 nm of a new cell's pin
# is routed again with the listed nets, and so is one over a new flop or
# clock gate, whose own M2 shapes a held wire across it would break. Clock
# nets stay held: the ECO stages keep new cells from under their wiring.
set pin_bins {}
set bin_size [expr {2 * [$block getDbUnitsPerMicron]}]
set margin [expr {int(0.04 * [$block getDbUnitsPerMicron])}]
set new_cells 0
if {[info exists ::env(ECO_CELLS)]} {
    set file [open $::env(ECO_CELLS)]
    foreach line [split [read $file] \n] {
        set name [lindex $line 0]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "ECO cell $name is not in $::env(ECO_DEF)"
        }
        incr new_cells
        set boxes_of_cell {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend boxes_of_cell [$iterm getBBox]
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] in {M2 V1}} {
                lappend boxes_of_cell [$inst getBBox]
                break
            }
        }
        foreach box $boxes_of_cell {
            set pin [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            for {set bx [expr {[lindex $pin 0] / $bin_size}]} {$bx <= [lindex $pin 2] / $bin_size} {incr bx} {
                for {set by [expr {[lindex $pin 1] / $bin_size}]} {$by <= [lindex $pin 3] / $bin_size} {incr by} {
                    dict lappend pin_bins "$bx,$by" $pin
                }
            }
        }
    }
    close $file
}

proc covers_pin {x0 y0 x1 y1} {
    global pin_bins bin_size
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $pin_bins "$bx,$by"]} continue
            foreach pin [dict get $pin_bins "$bx,$by"] {
                lassign $pin px0 py0 px1 py1
                if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
set over_pins 0
if {[dict size $pin_bins]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} continue
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $shapes begin $wire
        set hit 0
        while {!$hit && [$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set layers [list [[[$shape getVia] getBottomLayer] getName] [[[$shape getVia] getTopLayer] getName]]
                } else {
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                }
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"M1" ni $layers && "M2" ni $layers} continue
            set hit [covers_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$hit} {
            odb::dbWire_destroy $wire
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
            dict set eco_nets [$net getName] $net
            incr over_pins
        }
    }
}
puts [format "Nets over the pins of %d new cells: %d, routed again" $new_cells $over_pins]

# The nets routed here, for the splice and the route check
set file [open $::env(ECO_ROUTED_NETS) w]
puts $file [join [lsort [dict keys $eco_nets]] \n]
close $file

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Held clock wires under the non-default rule would keep only the default
# spacing to new wires, since the router holds the rule only against wires
# that it routes itself. New wires beside the trunks of release 1.3 added up
# to 7 fF to a trunk net and moved hold at the input registers by 3 ps, so
# each held segment of such a net gets an obstruction widened by the rule's
# extra spacing, which keeps new wiring at the rule's distance. Old wires
# that already sit closer stay as they are.
set ndr_obstructions 0

# Each segment, patch and via of a held net becomes a special box of the
# same extent. The shape iterator gives segments with their end extensions
# and patches as plain rectangles, so no DEF rule is applied twice.
set held   0
set boxes  0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                set rule [$net getNonDefaultRule]
                if {$rule ne "NULL"} {
                    set layer_rule [$rule getLayerRule $layer]
                    if {$layer_rule ne "NULL"} {
                        set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                        if {$extra > 0} {
                            odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $extra}] \
                                [expr {[$shape yMin] - $extra}] [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}]
                            incr ndr_obstructions
                        }
                    }
                }
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "Held: %d nets, %d shapes as special wiring; %d nets to route" $held $boxes [dict size $eco_nets]]
puts [format "Obstructions for the non-default rule: %d" $ndr_obstructions]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set report_root [file rootname $::env(ECO_ROUTED_DEF)]

# The flow's layer adjustment, which keeps room for nets still to be routed,
# is left out: no other net is routed here, and the detailed router sees
# every held shape.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file ${report_root}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc           ${report_root}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose 1

# Only the listed nets are regular nets here, so the check covers them alone.
check_antennas -report_file ${report_root}_antenna.rpt

# ----------------------------------------------------------------------------
# Listed nets routed
# ----------------------------------------------------------------------------

set open_nets {}
dict for {name net} $eco_nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets $name
    }
}

write_def $::env(ECO_ROUTED_DEF)

if {[llength $open_nets] > 0} {
    error "ECO nets left without wiring: [llength $open_nets] ([lrange $open_nets 0 19])"
}

# The router's last iteration must leave no violation between wires. Those
# against the rule's obstructions are not counted: held wires that already
# sat closer to a trunk than the rule overlap them, and the obstructions do
# not go into the layout.
set file [open ${report_root}_drc.rpt]
set violations 0
set obstructed 0
foreach {- srcs} [regexp -all -inline -line {^violation type:.*\n\s*srcs:(.*)$} [read $file]] {
    if {[string match *obstruction* $srcs]} {
        incr obstructed
    } else {
        incr violations
    }
}
close $file
puts [format "Router violations: %d between wires, %d against the rule's obstructions (not counted)" \
          $violations $obstructed]
if {$violations > 0} {
    error "the router left $violations violations (${report_root}_drc.rpt)"
}
