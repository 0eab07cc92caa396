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

set eco_nets {}
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO net $name is not in $::env(ECO_DEF)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "ECO net $name is a special or supply net"
    }
    dict set eco_nets $name $net
}
close $file
if {[dict size $eco_nets] == 0} {
    error "$::env(ECO_NETS) lists no nets"
}

# Wiring that a listed net still carries is dropped, so that the net is
# routed in one piece.
dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
        puts "ECO net $name: old wiring dropped"
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Held clock wires under the non-default rule keep only the default spacing
# to new wires. Obstructions that widened them by the rule's extra spacing
# met 2,126 places where wires of release 1.1 already sit that close, since
# the router holds the rule only against wires that it routes itself.

# Each segment, patch and via of a held net becomes a special box of the
# same extent. The shape iterator gives segments with their end extensions
# and patches as plain rectangles, so no DEF rule is applied twice.
set shapes [odb::dbWireShapeItr]
set shape  [odb::dbShape]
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
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts [format "Held: %d nets, %d shapes as special wiring; %d nets to route" $held $boxes [dict size $eco_nets]]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The flow's layer adjustment, which keeps room for nets still to be routed,
# is left out: no other net is routed here, and the detailed router sees
# every held shape.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set report_root [file rootname $::env(ECO_ROUTED_DEF)]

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
    error "ECO nets left without wiring: $open_nets"
}
