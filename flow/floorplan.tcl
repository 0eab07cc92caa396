# ----------------------------------------------------------------------------
# floorplan.tcl: outline, keep-out, SRAM pairs, pins and taps (release 1.3)
# ----------------------------------------------------------------------------

source flow/floorplan_lib.tcl

fp_read_design
fp_outline

# The monitor keep-out from its shares of the outline
set keepout_width  [expr {$::env(KEEPOUT_WIDTH) * $core_width}]
set keepout_height [expr {$::env(KEEPOUT_HEIGHT) * $core_height}]
fp_keepout [expr {$::env(KEEPOUT_CENTRE_X) * $core_width - $keepout_width / 2}] \
           [expr {$::env(KEEPOUT_CENTRE_Y) * $core_height - $keepout_height / 2}] $keepout_width $keepout_height

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------

# SRAM j holds group 0 and SRAM j+5 group 1 of the same 64 bits. Each pair
# faces its pins into a shared channel: SRAM j is mirrored on the west side,
# SRAM j+5 unmirrored on the east side. Pairs run east of the keep-out in bit
# order, so each lies near the column of the read pins that carry its bits.
set srams [fp_srams]

set region_left  [expr {$keepout_right + $halo_x}]
set region_right [expr {$core_right - $halo_x}]
set slot         [expr {($region_right - $region_left) / 5.0}]

# One row if five pairs leave channels wide enough, else the pairs alternate
# between two rows, where each channel gets the full width.
set channel [expr {$slot - 2 * $sram_width}]
if {$channel >= $::env(SRAM_CHANNEL)} {
    set rows 1
} else {
    set rows 2
    set channel $::env(SRAM_CHANNEL)
}
set pair_width [expr {2 * $sram_width + $channel}]
set centre_y   [expr {$core_bottom + $core_height / 2}]
set row_gap    [expr {2 * $halo_y + $::env(SRAM_ROW_GAP)}]

puts [format "SRAM pairs: %d row(s), channel %.3f um" $rows $channel]

for {set pair 0} {$pair < 5} {incr pair} {
    set centre [expr {$region_left + ($pair + 0.5) * $slot}]
    set centre [expr {max($centre, $region_left + $pair_width / 2)}]
    set centre [expr {min($centre, $region_right - $pair_width / 2)}]
    set west_x [expr {$core_left + [snap [expr {$centre - $pair_width / 2 - $core_left}] $site_width]}]
    set east_x [expr {$core_left + [snap [expr {$west_x + $sram_width + $channel - $core_left}] $site_width]}]

    if {$rows == 1} {
        set bottom [expr {$centre_y - $sram_height / 2}]
    } elseif {$pair % 2 == 0} {
        set bottom [expr {$centre_y - $row_gap / 2 - $sram_height}]
    } else {
        set bottom [expr {$centre_y + $row_gap / 2}]
    }
    set bottom [expr {$core_bottom + [snap [expr {$bottom - $core_bottom}] $row_height]}]

    place_macro -macro_name [[dict get $srams $pair] getName] \
        -location [list $west_x $bottom] -orientation MY -exact
    place_macro -macro_name [[dict get $srams [expr {$pair + 5}]] getName] \
        -location [list $east_x $bottom] -orientation R0 -exact
}

fp_snap_srams $srams

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

suppress_message PPL 70

# Each codeword takes the same stretch of the north and south edges. Write
# pins fill the west third in four stretches, read pins the east two thirds.
set write_stretch [expr {$core_width / 3 / 4}]
set read_stretch  [expr {$core_width * 2 / 3 / 4}]

for {set field 0} {$field < 4} {incr field} {
    set write_from [expr {$core_left + $field * $write_stretch}]
    set write_to   [expr {$write_from + $write_stretch}]
    set read_from  [expr {$core_left + $core_width / 3 + $field * $read_stretch}]
    set read_to    [expr {$read_from + $read_stretch}]

    set pins [fp_field_pins $field]
    fp_spread_pins [dict get $pins phy_write]  bottom $write_from $write_to
    fp_spread_pins [dict get $pins phy_read]   bottom $read_from  $read_to
    fp_spread_pins [dict get $pins host_write] top    $write_from $write_to
    fp_spread_pins [dict get $pins host_read]  top    $read_from  $read_to
}

# Register port, clocks, resets and scan on the east edge, where release 1.2
# left them: the block is a drop-in, so they keep those places and that
# order (flow/east_pins.txt), with the two clock ports side by side.
set east_table [open flow/east_pins.txt]
set east_pins  0
while {[gets $east_table line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name x y
    if {[$block findBTerm $name] eq "NULL"} {
        error "east pin $name is not a port of the design"
    }
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
    incr east_pins
}
close $east_table

fp_check_pins
puts "East pins: $east_pins placed from the table"

fp_finish
