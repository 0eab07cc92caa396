# ----------------------------------------------------------------------------
# floorplan.tcl: outline, keep-out, register files, pins and taps (rf128)
# ----------------------------------------------------------------------------

source flow/floorplan_lib.tcl

fp_read_design
fp_outline

# The monitor keep-out, release 1.3's box in um, a third of the way in from
# the west edge and halfway up. Its lower left corner goes on the site and
# row grid first, so that the box keeps its width and height.
fp_keepout [snap [expr {$::env(KEEPOUT_CENTRE_X_UM) - $::env(KEEPOUT_WIDTH_UM) / 2}] $site_width] \
           [snap [expr {$::env(KEEPOUT_CENTRE_Y_UM) - $::env(KEEPOUT_HEIGHT_UM) / 2}] $row_height] \
           $::env(KEEPOUT_WIDTH_UM) $::env(KEEPOUT_HEIGHT_UM)

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# Register file j holds bits [64j+63:64j] of both groups. The five stand in
# one row east of the keep-out and within its height, in bit order from west
# to east, so that each lies near the read pins that carry its bits. Each
# has its own pin channel on its west side (pins on M4, unmirrored), and
# data passes from the ingress band south of the row to the syndrome band
# north of it.
set srams [fp_srams]

set region_left  [expr {$keepout_right + $halo_x}]
set region_right [expr {$core_right - $halo_x}]
set slot         [expr {($region_right - $region_left) / $::env(MACRO_COUNT)}]
set channel      [expr {$slot - $sram_width - 2 * $halo_x}]
if {$channel < $::env(SRAM_CHANNEL)} {
    error [format "pin channel %.3f um is below %.3f um" $channel $::env(SRAM_CHANNEL)]
}

set bottom [expr {($keepout_bottom + $keepout_top) / 2 - $sram_height / 2}]
set bottom [expr {$core_bottom + [snap [expr {$bottom - $core_bottom}] $row_height]}]

puts [format "Register files: slot %.3f um, channel %.3f um between halos, y %.3f to %.3f um" \
    $slot $channel $bottom [expr {$bottom + $sram_height}]]
puts [format "Bands: south %.3f um, north %.3f um, west strip %.3f um" \
    [expr {$bottom - $halo_y - $core_bottom}] [expr {$core_top - $bottom - $sram_height - $halo_y}] \
    [expr {$keepout_left - $core_left}]]

for {set index 0} {$index < $::env(MACRO_COUNT)} {incr index} {
    set right [expr {$region_left + ($index + 1) * $slot}]
    set x [expr {$core_left + [snap [expr {$right - $sram_width - $core_left}] $site_width]}]
    place_macro -macro_name [[dict get $srams $index] getName] -location [list $x $bottom] -orientation R0 -exact
    puts [format "Register file %d: x %.3f to %.3f um" $index $x [expr {$x + $sram_width}]]
}

fp_snap_srams $srams

# The register file's supply stripes on M4 start 24 nm east of its signal
# pins, so a via onto a pin puts its M4 enclosure within spacing of them
# (the first routing left 1,612 violations at the pins, all on M4). Cuts
# are blocked over the pin column, so that each pin is reached by an M4
# wire on its track from the west.
set pin_column [expr {round(0.048 * $dbu)}]
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    foreach layer {V3 V4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_column}] [$box yMax]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

suppress_message PPL 70

# Release 1.3's edges and order: each codeword takes the same stretch of the
# north and south edges. Write pins keep release 1.3's stretch at the west
# end, in four parts, and the read pins share the rest.
set write_stretch [expr {$::env(PHY_WRITE_STRETCH) / 4}]
set read_stretch  [expr {($core_width - $::env(PHY_WRITE_STRETCH)) / 4}]

for {set field 0} {$field < 4} {incr field} {
    set write_from [expr {$core_left + $field * $write_stretch}]
    set write_to   [expr {$write_from + $write_stretch}]
    set read_from  [expr {$core_left + $::env(PHY_WRITE_STRETCH) + $field * $read_stretch}]
    set read_to    [expr {$read_from + $read_stretch}]

    set pins [fp_field_pins $field]
    fp_spread_pins [dict get $pins phy_write]  bottom $write_from $write_to
    fp_spread_pins [dict get $pins phy_read]   bottom $read_from  $read_to
    fp_spread_pins [dict get $pins host_write] top    $write_from $write_to
    fp_spread_pins [dict get $pins host_read]  top    $read_from  $read_to
}

# Register port, clocks, resets, interrupt and scan on the east edge in
# release 1.3's order (flow/east_pins.txt). Each run of pins at 96 nm keeps
# its pitch and moves as a whole, to the height that keeps its share of the
# edge.
set east_table [open flow/east_pins.txt]
set east {}
while {[gets $east_table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name x y
    if {[$block findBTerm $name] eq "NULL"} {
        error "east pin $name is not a port of the design"
    }
    lappend east [list $name $y]
}
close $east_table
set east [lsort -real -index 1 $east]

set release_height 90.720
set track          0.048
set runs {}
set run  {}
foreach pin $east {
    if {[llength $run] && [lindex $pin 1] - [lindex $run end 1] > 1.0} {
        lappend runs $run
        set run {}
    }
    lappend run $pin
}
lappend runs $run

foreach run $runs {
    set first [lindex $run 0 1]
    set last  [lindex $run end 1]
    set shift [expr {(($first + $last) / 2) * ($die_top / $release_height - 1)}]
    set shift [expr {round($shift / $track) * $track}]
    foreach pin $run {
        lassign $pin name y
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_right [expr {$y + $shift}]] \
            -force_to_die_boundary
    }
    puts [format "East pins: %d from %.3f um, moved %.3f um" [llength $run] $first $shift]
}

fp_check_pins

fp_finish
