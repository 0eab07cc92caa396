# ----------------------------------------------------------------------------
# floorplan.tcl: outline, keep-out, SRAM columns, pins and taps of the
# column derivative (1:2, PHY on the west edge, host on the east edge)
# ----------------------------------------------------------------------------

source flow/floorplan_lib.tcl

fp_read_design
fp_outline

# The monitor keep-out, the same box as release 1.3's, given in um from the
# core's lower left corner: halfway across the core and a quarter of the way
# up from its south edge. Its lower left corner goes on the site and row
# grid first, so that the box keeps its width and height.
fp_keepout [snap [expr {$::env(KEEPOUT_CENTRE_X_UM) - $::env(KEEPOUT_WIDTH_UM) / 2}] $site_width] \
           [snap [expr {$::env(KEEPOUT_CENTRE_Y_UM) - $::env(KEEPOUT_HEIGHT_UM) / 2}] $row_height] \
           $::env(KEEPOUT_WIDTH_UM) $::env(KEEPOUT_HEIGHT_UM)

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Data flows west to east, so the pairs stand in two columns north of the
# keep-out, which release 1.3's two rows turned by a quarter: SRAM j
# mirrored on the west and SRAM j+5 unmirrored on the east of a shared pin
# channel, as there. Pair j lies at the height of the read pins that carry
# its 64 bits, from south to north, and the pairs alternate between the
# west and the east column, so that each column leaves rows between its
# pairs for the logic that crosses it. Between the columns lie
# SRAM_COLUMN_GAP um of rows, as between release 1.3's rows, so that an M5
# strap pair of the core grid runs through them.
set srams [fp_srams]

set channel    $::env(SRAM_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set pitch      [expr {$pair_width + 2 * $halo_x + $::env(SRAM_COLUMN_GAP)}]
set columns_width [expr {$pair_width + $pitch}]

# The two columns, with their halos, in the middle of the core's width
set west_column [expr {$core_left + ($core_width - $columns_width) / 2}]
set column_x    [list $west_column [expr {$west_column + $pitch}]]

# Heights from the keep-out's north edge to the core's north edge
set region_bottom [expr {$keepout_top + $halo_y}]
set region_top    [expr {$core_top - $halo_y}]
set slot          [expr {($region_top - $region_bottom) / 5.0}]

puts [format "SRAM columns: west x %.3f, east x %.3f, pair %.3f um, channel %.3f um, column gap %.3f um" \
    [lindex $column_x 0] [lindex $column_x 1] $pair_width $channel $::env(SRAM_COLUMN_GAP)]
puts [format "Bands: west of the columns %.3f um, east of them %.3f um, south of the keep-out %.3f um" \
    [expr {[lindex $column_x 0] - $halo_x - $core_left}] \
    [expr {$core_right - [lindex $column_x 1] - $pair_width - $halo_x}] \
    [expr {$keepout_bottom - $core_bottom}]]

for {set pair 0} {$pair < 5} {incr pair} {
    set centre [expr {$region_bottom + ($pair + 0.5) * $slot}]
    set bottom [expr {$centre - $sram_height / 2}]
    set bottom [expr {max($bottom, $region_bottom)}]
    set bottom [expr {min($bottom, $region_top - $sram_height)}]
    set bottom [expr {$core_bottom + [snap [expr {$bottom - $core_bottom}] $row_height]}]
    set west_x [expr {$core_left + [snap [expr {[lindex $column_x [expr {$pair % 2}]] - $core_left}] $site_width]}]
    set east_x [expr {$core_left + [snap [expr {$west_x + $sram_width + $channel - $core_left}] $site_width]}]

    puts [format "SRAM pair %d: x %.3f to %.3f, y %.3f to %.3f um" \
        $pair $west_x [expr {$east_x + $sram_width}] $bottom [expr {$bottom + $sram_height}]]

    place_macro -macro_name [[dict get $srams $pair] getName] \
        -location [list $west_x $bottom] -orientation MY -exact
    place_macro -macro_name [[dict get $srams [expr {$pair + 5}]] getName] \
        -location [list $east_x $bottom] -orientation R0 -exact
}

fp_snap_srams $srams

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins of a list spread evenly over a stretch of the west or east edge, in
# list order from south to north, on a horizontal layer
suppress_message PPL 70
proc spread_pins_up {pins edge from to} {
    set x    [expr {$edge eq "left" ? 0.0 : $::die_right}]
    set step [expr {($to - $from) / [llength $pins]}]
    set y    [expr {$from + $step / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $::env(IO_PLACER_H) -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Each codeword takes the same stretch of the west and east edges, as it
# takes the same stretch of the south and north edges in release 1.3. Write
# pins fill the south third in four stretches, read pins the north two
# thirds, codeword 0 southmost in each.
set write_stretch [expr {$core_height / 3 / 4}]
set read_stretch  [expr {$core_height * 2 / 3 / 4}]

for {set field 0} {$field < 4} {incr field} {
    set write_from [expr {$core_bottom + $field * $write_stretch}]
    set write_to   [expr {$write_from + $write_stretch}]
    set read_from  [expr {$core_bottom + $core_height / 3 + $field * $read_stretch}]
    set read_to    [expr {$read_from + $read_stretch}]

    set pins [fp_field_pins $field]
    spread_pins_up [dict get $pins phy_write]  left  $write_from $write_to
    spread_pins_up [dict get $pins phy_read]   left  $read_from  $read_to
    spread_pins_up [dict get $pins host_write] right $write_from $write_to
    spread_pins_up [dict get $pins host_read]  right $read_from  $read_to
}

# Register port, clocks, resets, interrupt and scan on the north edge, on a
# vertical layer, from west to east: the AXI4-Lite write channels, the
# clocks side by side at the middle with the resets, the interrupt and the
# scan enable, then the read channels; scan ports at both ends.
proc port_bits {pattern} {
    set names {}
    foreach port [$::block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return [lsort -dictionary $names]
}

set north_pins [concat \
    [lrange [port_bits {scan_in\[*}] 0 7] [lrange [port_bits {scan_out\[*}] 0 7] \
    [port_bits axi_aw*] [port_bits axi_w*] [port_bits axi_b*] \
    clk reg_clk rst_n reg_rst_n reg_irq scan_en \
    [port_bits axi_ar*] [port_bits axi_r*] \
    [lrange [port_bits {scan_in\[*}] 8 end] [lrange [port_bits {scan_out\[*}] 8 end]]

set step [expr {$core_width / [llength $north_pins]}]
set x    [expr {$core_left + $step / 2}]
foreach pin $north_pins {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "north pin $pin is not a port of the design"
    }
    place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $step}]
}

fp_check_pins
puts "North pins: [llength $north_pins]"

fp_finish
