# ----------------------------------------------------------------------------
# floorplan_lib.tcl: steps that every layout's floorplan shares
# ----------------------------------------------------------------------------

# A layout's floorplan script sources this file, then calls the steps in
# this order: fp_read_design, fp_outline, fp_keepout, its own SRAM places,
# fp_snap_srams, its own pins, fp_check_pins, fp_finish. The outline and
# the keep-out come from the layout's settings; SRAM places and pins are the
# layout's own.

proc fp_read_design {} {
    foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_sdc $::env(SDC_FILE)

    set ::block [ord::get_db_block]
    set ::dbu   [$::block getDbUnitsPerMicron]
    foreach lib [[ord::get_db] getLibs] {
        if {[$lib findSite asap7sc7p5t] ne "NULL"} {
            set ::site [$lib findSite asap7sc7p5t]
        }
    }
    set ::site_width [expr {[$::site getWidth] / double($::dbu)}]
    set ::row_height [expr {[$::site getHeight] / double($::dbu)}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed core, with the utilization that it gives the synthesized cells
proc fp_outline {} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set ::core_width  $::env(CORE_WIDTH)
    set ::core_height $::env(CORE_HEIGHT)
    set ::margin      $::env(CORE_MARGIN)
    set ::core_left   $::margin
    set ::core_bottom $::margin
    set ::core_right  [expr {$::margin + $::core_width}]
    set ::core_top    [expr {$::margin + $::core_height}]
    set ::die_right   [expr {$::core_right + $::margin}]
    set ::die_top     [expr {$::core_top + $::margin}]

    foreach {name value step} [list width $::core_width $::site_width height $::core_height $::row_height] {
        if {abs($value / $step - round($value / $step)) > 1e-6} {
            error "core $name $value um is not a multiple of $step um"
        }
    }

    puts [format "Outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        $cell_area $macro_area $::core_width $::core_height \
        [expr {100.0 * ($cell_area + $macro_area) / ($::core_width * $::core_height)}]]

    initialize_floorplan \
        -die_area  [list 0 0 $::die_right $::die_top] \
        -core_area [list $::core_left $::core_bottom $::core_right $::core_top] \
        -site      asap7sc7p5t
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# A box given from the core's lower left corner in um, put on the site and
# row grid. It gets a placement blockage and routing obstructions on M1 to
# M5, so that no cell and no signal wire below M6 lies in it.
proc fp_keepout {x y width height} {
    set ::keepout_left   [expr {$::core_left + [snap $x $::site_width]}]
    set ::keepout_right  [expr {$::core_left + [snap [expr {$x + $width}] $::site_width]}]
    set ::keepout_bottom [expr {$::core_bottom + [snap $y $::row_height]}]
    set ::keepout_top    [expr {$::core_bottom + [snap [expr {$y + $height}] $::row_height]}]

    puts [format "Keep-out: x %.3f to %.3f, y %.3f to %.3f um" \
        $::keepout_left $::keepout_right $::keepout_bottom $::keepout_top]

    create_blockage -region [list $::keepout_left $::keepout_bottom $::keepout_right $::keepout_top]

    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($::keepout_left * $::dbu)}] [expr {round($::keepout_bottom * $::dbu)}] \
            [expr {round($::keepout_right * $::dbu)}] [expr {round($::keepout_top * $::dbu)}]
    }

    # Rows through the keep-out are split, so that no tap lands inside it.
    # The rows along its edges are split too, since their outer rails are
    # blocked.
    set split_bottom [expr {round(($::keepout_bottom - $::row_height) * $::dbu)}]
    set split_top    [expr {round(($::keepout_top + $::row_height) * $::dbu)}]
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set y [lindex [$row getOrigin] 1]
        if {$y < $split_bottom || $y >= $split_top} continue
        set name   [$row getName]
        set orient [$row getOrient]
        set left   [$box xMin]
        set right  [$box xMax]
        set step   [$row getSpacing]
        odb::dbRow_destroy $row
        set west_sites [expr {(round($::keepout_left * $::dbu) - $left) / $step}]
        set east_start [expr {round($::keepout_right * $::dbu)}]
        set east_sites [expr {($right - $east_start) / $step}]
        odb::dbRow_create $::block ${name}_west $::site $left $y $orient HORIZONTAL $west_sites $step
        odb::dbRow_create $::block ${name}_east $::site $east_start $y $orient HORIZONTAL $east_sites $step
    }
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAMs by index
proc fp_srams {} {
    set srams {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(MACRO)} continue
        if {![regexp {u_sram_([0-9]+)} [$inst getName] -> index]} {
            error "SRAM [$inst getName] has no index in its name"
        }
        dict set srams $index $inst
    }
    if {[dict size $srams] != $::env(MACRO_COUNT)} {
        error "expected $::env(MACRO_COUNT) SRAMs, found [dict size $srams]"
    }
    set master [[dict get $srams 0] getMaster]
    set ::sram_width  [expr {[$master getWidth] / double($::dbu)}]
    set ::sram_height [expr {[$master getHeight] / double($::dbu)}]
    set ::halo_x      $::env(MACRO_HALO_X)
    set ::halo_y      $::env(MACRO_HALO_Y)
    return $srams
}

# The SRAM pins are 24 nm squares on M4, reached only from an M4 track
# through them or an M5 track over them. Each SRAM moves by less than one
# pitch so that its pins lie on both; off the tracks, the router found no
# access point on any SRAM pin. In x each SRAM moves away from its partner,
# so that the pin channel keeps its full width.
proc snap_to_track {coordinate layer axis direction} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPattern$axis 0] origin count step
    set offset [expr {($coordinate - $origin) % $step}]
    if {$direction eq "down" || $offset == 0} {
        return [expr {-$offset}]
    }
    if {$direction eq "up"} {
        return [expr {$step - $offset}]
    }
    return [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
}

proc fp_snap_srams {srams} {
    foreach inst [dict values $srams] {
        set pin [[$inst findITerm rclk] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set outward [expr {[$inst getOrient] eq "MY" ? "down" : "up"}]
        lassign [$inst getLocation] left bottom
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$left + [snap_to_track $x M5 X $outward]}] [expr {$bottom + [snap_to_track $y M4 Y nearest]}]
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of one codeword field, channel A then channel B
proc codeword_pins {channel_a channel_b width field} {
    set pins {}
    foreach bus [list $channel_a $channel_b] {
        for {set bit [expr {$field * $width}]} {$bit < ($field + 1) * $width} {incr bit} {
            lappend pins "$bus\[$bit\]"
        }
    }
    return $pins
}

proc bus_pins {bus first last} {
    set pins {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend pins "$bus\[$bit\]"
    }
    return $pins
}

# The PHY and host pins of codeword field 0 to 3, in edge order: write
# and read data of channels A and B, with the side-band pins joining the
# data of codeword 0 (write) and 1 (read)
proc fp_field_pins {field} {
    set phy_write  [codeword_pins phy_a_wr_data phy_b_wr_data 80 $field]
    set phy_read   [codeword_pins phy_a_rd_data phy_b_rd_data 80 $field]
    set host_write [bus_pins host_wr_data [expr {128 * $field}] [expr {128 * $field + 127}]]
    set host_read  [bus_pins host_rd_data [expr {128 * $field}] [expr {128 * $field + 127}]]
    if {$field == 0} {
        set phy_write  [concat {phy_a_wr_valid phy_a_wr_first phy_b_wr_valid phy_b_wr_first} $phy_write]
        set host_write [concat {host_wr_valid host_wr_ready host_wr_last} $host_write]
    }
    if {$field == 1} {
        set phy_read  [concat $phy_read phy_a_rd_valid phy_a_rd_first [bus_pins phy_a_rd_tag 0 5] \
                                        phy_b_rd_valid phy_b_rd_first [bus_pins phy_b_rd_tag 0 5]]
        set host_read [concat $host_read host_rd_valid host_rd_ready [bus_pins host_rd_tag 0 5] \
                                         host_rd_last host_rd_poison host_rd_replay]
    }
    return [dict create phy_write $phy_write phy_read $phy_read host_write $host_write host_read $host_read]
}

# Pins of a list spread evenly over a stretch of the north or south edge, in
# list order from west to east
proc fp_spread_pins {pins edge from to} {
    set y    [expr {$edge eq "bottom" ? 0.0 : $::die_top}]
    set step [expr {($to - $from) / [llength $pins]}]
    set x    [expr {$from + $step / 2}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer $::env(IO_PLACER_V) -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Every signal port must have a place
proc fp_check_pins {} {
    set unplaced {}
    foreach port [$::block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        if {[$port getFirstPinPlacementStatus] eq "NONE"} {
            lappend unplaced [$port getName]
        }
    }
    if {[llength $unplaced]} {
        error "ports without a place: [lrange $unplaced 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Taps and the database
# ----------------------------------------------------------------------------

proc fp_finish {} {
    tapcell \
        -distance       $::env(TAP_DISTANCE) \
        -tapcell_master $::env(TAP_CELL_NAME) \
        -endcap_master  $::env(TAP_CELL_NAME) \
        -halo_width_x   $::halo_x \
        -halo_width_y   $::halo_y

    write_db  $::env(RESULTS_DIR)/floorplan.odb
    write_def $::env(RESULTS_DIR)/floorplan.def
}
