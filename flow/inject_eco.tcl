# ----------------------------------------------------------------------------
# inject_eco.tcl: release 1.6's netlist patch on release 1.3's routed layout
# ----------------------------------------------------------------------------

# Every cell of release 1.3 keeps its place, size and wiring. New cells go
# into free sites near their connections, fill is taken out only where they
# land, new flops are scan flops stitched into the chains, and buffers are
# added on new nets alone. Routing follows in a session of its own.

set stage_input base
set corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/scan_nets.tcl
source flow/inject_lib.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Flops of the patch are the kit's scan flop, which synthesis's flop becomes
# in the base flow too. Its SE and SI are connected when the chains are cut.
set scan_master_of {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}

set records {}
set file [open $::env(INJECT_PATCH)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend records $line
}
close $file

# The database spells the brackets of a flattened name escaped, as reading
# the netlist left release 1.3's; a new cell named with bare brackets was
# read back from the DEF as a bus bit, and its pins lost their parasitics.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

# Taps are read before any pin moves
set taps {}
foreach record $records {
    set reference [lindex $record end]
    if {[string match tap:* $reference] && ![dict exists $taps $reference]} {
        set pin_name [string range $reference 4 end]
        set slash [string last / $pin_name]
        set inst [find_cell [string range $pin_name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "patch: no instance for $reference"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "patch: no net on $reference"
        }
        dict set taps $reference [$iterm getNet]
    }
}

proc patch_net {reference} {
    global taps block new_nets
    if {[string match tap:* $reference]} {
        return [dict get $taps $reference]
    }
    set name [string range $reference 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $net
    }
    return $net
}

set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] 1
}
set new_cells {}
set new_nets  {}
set changed   {}
set moved     0
foreach record $records {
    switch [lindex $record 0] {
        cell {
            lassign $record - name master_name
            if {[dict exists $scan_master_of $master_name]} {
                set master_name [dict get $scan_master_of $master_name]
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL" || [find_cell $name] ne "NULL"} {
                error "patch: cannot add $name ($master_name)"
            }
            lappend new_cells [odb::dbInst_create $block $master [db_name $name]]
        }
        pin {
            lassign $record - name pin reference
            set net [patch_net $reference]
            [[find_cell $name] findITerm $pin] connect $net
            if {[string match tap:* $reference]} {
                dict set changed [$net getName] $net
            }
        }
        move {
            lassign $record - name pin reference
            set iterm [[find_cell $name] findITerm $pin]
            set old [$iterm getNet]
            dict set changed [$old getName] $old
            $iterm disconnect
            $iterm connect [patch_net $reference]
            incr moved
        }
        default {
            error "patch: bad record $record"
        }
    }
}
global_connect
puts [format "patch: %d cells, %d nets added, %d pins moved, %d existing nets changed" \
          [llength $new_cells] [llength $new_nets] $moved [dict size $changed]]

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell is pulled to the weighted mean of the pins it connects to,
# existing ones fixed, until the places settle. A clock gate is held at the
# buffer that drives its clock, and its flops are pulled hard to it, so that
# the gated clocks stay short. Scan enable and other nets of more than 40
# pins do not pull.
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

set neighbours {}
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [string match ICG* [[$inst getMaster] getName]]} {
            set driver [net_driver $net]
            lappend fixed [concat [box_centre [[$driver getInst] getBBox]] 500]
            continue
        }
        # A tap of an existing net pulls harder, so that the net gains little
        # wire
        set weight [expr {$pin in {CLK GCLK} ? 10 : 1}]
        if {[lsearch -exact $new_nets $net] < 0} {
            set weight [expr {max($weight, 4)}]
        }
        if {[pin_count $net] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $is_new [$other_inst getName]]} {
                lappend moving [list [$other_inst getName] $weight]
            } else {
                lappend fixed [concat [pin_location $other] $weight]
            }
        }
        foreach port [$net getBTerms] {
            lappend fixed [concat [box_centre [$port getBBox]] $weight]
        }
    }
    dict set neighbours [$inst getName] [list $fixed $moving]
}

proc weighted_mean {points default} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach point $points {
        lassign $point px py weight
        set x [expr {$x + $weight * $px}]
        set y [expr {$y + $weight * $py}]
        set total [expr {$total + $weight}]
    }
    if {$total == 0} {
        return $default
    }
    return [list [expr {$x / $total}] [expr {$y / $total}]]
}

proc settle {rounds} {
    global neighbours place pinned
    for {set round 0} {$round < $rounds} {incr round} {
        set next {}
        dict for {name entry} $neighbours {
            if {[dict exists $pinned $name]} {
                dict set next $name [dict get $place $name]
                continue
            }
            lassign $entry fixed moving
            set points $fixed
            foreach other $moving {
                lassign $other other_name weight
                lappend points [concat [dict get $place $other_name] $weight]
            }
            dict set next $name [weighted_mean $points [dict get $place $name]]
        }
        set place $next
    }
}

set place {}
set pinned {}
dict for {name entry} $neighbours {
    dict set place $name [weighted_mean [lindex $entry 0] $centre]
}
settle 60

# A clock gate stays beside the buffer that drives its clock, so that the
# leaf net it joins grows by a short branch only, and its flops move as one
# cluster to the nearest window of 16 rows whose fill covers 1.2 times their
# width, since the sites beside the clock buffer are mostly taken. The window is at least 8 um wide and
# wide enough for that at 30% fill. The other cells then settle again
# around the clusters.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set bins_x [expr {([$core xMax] - $core_x0) / $dbu + 1}]
set bins_y [expr {([$core yMax] - $core_y0) / $row_height + 1}]
set fill_kept [clock_wire_fill]
puts [format "fill: %d cells under clock wiring stay" [dict size $fill_kept]]
set fill_bins {}
foreach inst [$block getInsts] {
    if {![is_fill $inst] || [dict exists $fill_kept [$inst getName]]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $core_y0) / $row_height}]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $dbu + 1) * $dbu}]} {
        set bin [expr {($x - $core_x0) / $dbu}]
        set end [expr {min([$box xMax], $core_x0 + ($bin + 1) * $dbu)}]
        dict incr fill_bins "$bin,$row" [expr {$end - $x}]
    }
}

proc fill_in_window {bin_x0 row0 width_bins rows} {
    global fill_bins
    set area 0
    for {set row $row0} {$row < $row0 + $rows} {incr row} {
        for {set bin $bin_x0} {$bin < $bin_x0 + $width_bins} {incr bin} {
            if {[dict exists $fill_bins "$bin,$row"]} {
                incr area [dict get $fill_bins "$bin,$row"]
            }
        }
    }
    return $area
}

proc take_window {bin_x0 row0 width_bins rows} {
    global fill_bins
    for {set row $row0} {$row < $row0 + $rows} {incr row} {
        for {set bin $bin_x0} {$bin < $bin_x0 + $width_bins} {incr bin} {
            dict unset fill_bins "$bin,$row"
        }
    }
}

set cluster_windows {}
foreach gate $new_cells {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set members {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin getInst] ne $gate} {
            lappend members [$pin getInst]
        }
    }
    set need 0
    foreach inst $members {
        set need [expr {$need + [[$inst getMaster] getWidth]}]
    }
    set rows 16
    set width_bins [expr {max(8, int(ceil(1.2 * $need / $rows / 0.3 / $dbu)))}]
    lassign [dict get $place [$gate getName]] want_x want_y
    set want_bin [expr {int(($want_x - $core_x0) / $dbu) - $width_bins / 2}]
    set want_row [expr {int(($want_y - $core_y0) / $row_height) - $rows / 2}]
    set best ""
    set best_distance -1
    for {set dy -60} {$dy <= 60} {incr dy} {
        set row0 [expr {$want_row + $dy}]
        if {$row0 < 0 || $row0 + $rows > $bins_y} continue
        for {set dx -50} {$dx <= 50} {incr dx} {
            set bin0 [expr {$want_bin + $dx}]
            if {$bin0 < 0 || $bin0 + $width_bins > $bins_x} continue
            set distance [expr {abs($dx) * $dbu + abs($dy) * $row_height}]
            if {$best_distance >= 0 && $distance >= $best_distance} continue
            if {[fill_in_window $bin0 $row0 $width_bins $rows] >= 1.2 * $need} {
                set best [list $bin0 $row0]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no free window near [$gate getName]"
    }
    lassign $best bin0 row0
    take_window $bin0 $row0 $width_bins $rows
    set x0 [expr {$core_x0 + $bin0 * $dbu}]
    set y0 [expr {$core_y0 + $row0 * $row_height}]
    set x1 [expr {$x0 + $width_bins * $dbu}]
    set y1 [expr {$y0 + $rows * $row_height}]
    lappend cluster_windows [list $x0 $y0 $x1 $y1]
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    foreach inst $members {
        dict set place [$inst getName] [list $cx $cy]
        dict set pinned [$inst getName] 1
    }
    dict set pinned [$gate getName] 1
    puts [format "cluster %s: %d cells in %.1f by %.2f um at (%.1f, %.1f), %.1f um from its wanted place" \
              [$gate getName] [llength $members] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] [um $cx] [um $cy] \
              [um $best_distance]]
}
settle 60

foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A link is the pin on a net where the path to the next flop's SI starts:
# the SI itself, or the input of a run of buffers and inverters that serves
# that SI alone. A run that also feeds logic stays where it is, and so does
# a port's own buffer.
proc link_to_flop {net {depth 0}} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
            return [list $pin $inst]
        }
    }
    if {$depth > 8} {
        return {}
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_buffer $inst] && [$pin isInputSignal]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            set found [link_to_flop $out [expr {$depth + 1}]]
            if {[llength $found]} {
                lassign $found link flop
                if {[$link getNet] eq $out && [pin_count $out] == 2} {
                    return [list $pin $flop]
                }
                return $found
            }
        }
    }
    return {}
}

# The head net is the one after scan_in's buffer; the tail pin starts the
# run that serves scan_out alone, the port's buffer included
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[is_buffer $inst] && [$pin isInputSignal]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

proc chain_tail {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set pin  $port
    set net  [$port getNet]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list $pin $inst]
        }
        if {![is_buffer $inst]} break
        if {[pin_count $net] == 2} {
            set pin [$inst findITerm A]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan_out\[$chain\] is not driven by a scan flop through buffers and inverters"
}

# chains: each a list of {flop link_pin}; heads: net; tails: {pin last_flop}
set chain_count 16
set reg_chain 15
set chains {}
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [chain_head $chain]
    dict set heads $chain $net
    lassign [chain_tail $chain] tail_pin last
    dict set tails $chain $tail_pin
    set order {}
    set current $net
    while {1} {
        set found [link_to_flop $current]
        if {![llength $found]} {
            error "chain $chain breaks after [llength $order] flops"
        }
        lassign $found link flop
        lappend order [list $flop $link]
        if {$flop eq $last} break
        set current [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $order
}

proc chain_lengths {} {
    set lengths {}
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        lappend lengths [llength [dict get $::chains $chain]]
    }
    return $lengths
}
set lengths_before [chain_lengths]
puts "scan: chain lengths before $lengths_before"

proc move_pin {pin net} {
    global changed
    set old [$pin getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] $old
    }
    $pin disconnect
    $pin connect $net
    dict set changed [$net getName] $net
}

proc qn_net {flop} {
    return [pin_net $flop QN]
}

# New flops: each joins the chain of its nearest flop of its own clock, as
# a short run after that flop, never after the chain's last flop
set runs {}
foreach inst $new_cells {
    if {![is_scan_flop $inst]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set best_distance -1
    dict for {chain order} $chains {
        if {($chain == $reg_chain) != ($clock eq "reg_clk")} continue
        set index 0
        foreach entry [lrange $order 0 end-1] {
            set flop [lindex $entry 0]
            if {![dict exists $is_new [$flop getName]]} {
                lassign [$flop getLocation] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $chain $index]
                    set nearest $flop
                }
            }
            incr index
        }
    }
    set scan_enable [[$nearest findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    dict set changed [$scan_enable getName] $scan_enable
    dict lappend runs $best $inst
}

# Runs go in from the end of each chain, so that the indices of the others
# still hold
set keys [lsort -integer -index 0 [lsort -integer -decreasing -index 1 [dict keys $runs]]]
foreach key $keys {
    set flops [dict get $runs $key]
    lassign $key chain index
    set order [dict get $chains $chain]
    set after [lindex $order $index 0]
    set next_link [lindex $order [expr {$index + 1}] 1]
    set sorted {}
    lassign [$after getLocation] x y
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set position 0
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend sorted $flop
        lassign [$flop getLocation] x y
    }
    set previous $after
    set entries {}
    foreach flop $sorted {
        set si [$flop findITerm SI]
        $si connect [qn_net $previous]
        dict set changed [[qn_net $previous] getName] [qn_net $previous]
        lappend entries [list $flop $si]
        set previous $flop
    }
    move_pin $next_link [qn_net $previous]
    dict set chains $chain [linsert $order [expr {$index + 1}] {*}$entries]
}
puts "scan: chain lengths with the new flops [chain_lengths]"

# Each clk chain keeps exactly its old length plus two: the cut between
# chains i and i+1 moves along the chain order, the last flops of chain i
# becoming the first of chain i+1 or the other way round. Three links move
# a cut, whatever the count.
set surplus 0
for {set chain 0} {$chain < $reg_chain - 1} {incr chain} {
    set order [dict get $chains $chain]
    set next_order [dict get $chains [expr {$chain + 1}]]
    set target [expr {[lindex $lengths_before $chain] + 2}]
    set excess [expr {[llength $order] - $target}]
    set tail_pin [dict get $tails $chain]
    set head_net [dict get $heads [expr {$chain + 1}]]
    if {$excess > 0} {
        set keep [lrange $order 0 end-$excess]
        set give [lrange $order end-[expr {$excess - 1}] end]
        set new_last [lindex $keep end 0]
        set old_last [lindex $give end 0]
        set first_next_link [lindex $next_order 0 1]
        move_pin $tail_pin [qn_net $new_last]
        move_pin [lindex $give 0 1] $head_net
        move_pin $first_next_link [qn_net $old_last]
        dict set chains $chain $keep
        dict set chains [expr {$chain + 1}] [concat $give $next_order]
    } elseif {$excess < 0} {
        set count [expr {-$excess}]
        set take [lrange $next_order 0 [expr {$count - 1}]]
        set rest [lrange $next_order $count end]
        set last [lindex $order end 0]
        move_pin $tail_pin [qn_net [lindex $take end 0]]
        move_pin [lindex $take 0 1] [qn_net $last]
        move_pin [lindex $rest 0 1] $head_net
        dict set chains $chain [concat $order $take]
        dict set chains [expr {$chain + 1}] $rest
    }
}
set lengths [chain_lengths]
puts "scan: chain lengths after $lengths"
for {set chain 0} {$chain < $reg_chain} {incr chain} {
    if {[lindex $lengths $chain] != [lindex $lengths_before $chain] + 2} {
        error "scan: chain $chain holds [lindex $lengths $chain] flops"
    }
}

# ----------------------------------------------------------------------------
# Spare flop clock
# ----------------------------------------------------------------------------

# Release 1.3.1 clocks spare_13_flop from clkbuf_leaf_63_clk, 100 um away,
# at 57.8 ps of clock slew at TT against 60 ps, and the new wires beside
# that leaf net took it to 66.1 ps. A buffer halfway along drives the spare
# flop's clock. The flop stays on the same leaf, because every clk leaf near
# it arrives about 60 ps earlier, which misses hold on its scan path into
# u_return's entry registers.
set spare_flop [$block findInst spare_13_flop]
set spare_clock_pin [$spare_flop findITerm CLK]
set leaf_net [$spare_clock_pin getNet]
set leaf_driver [net_driver $leaf_net]
lassign [pin_location $leaf_driver] dx dy
lassign [pin_location $spare_clock_pin] fx fy
set spare_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] spare_13_clock_buffer]
set spare_net [odb::dbNet_create $block spare_13_clock]
$spare_net setSigType CLOCK
[$spare_buffer findITerm A] connect $leaf_net
[$spare_buffer findITerm Y] connect $spare_net
move_pin $spare_clock_pin $spare_net
$spare_buffer setLocation [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]
$spare_buffer setPlacementStatus PLACED
global_connect
puts [format "spare clock: spare_13_clock_buffer at (%.1f, %.1f) on %s" \
          [um [expr {($dx + $fx) / 2}]] [um [expr {($dy + $fy) / 2}]] [$leaf_net getName]]

# ----------------------------------------------------------------------------
# Buffers on the new nets
# ----------------------------------------------------------------------------

# Cells and nets of release 1.3 that the patch leaves alone are not
# touched, so the repair can only buffer new nets and size new cells.
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && ![is_fill $inst]} {
        set_dont_touch [get_cells -quiet [list [$inst getName]]]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $changed [$net getName]]} continue
    if {[lsearch -exact $new_nets $net] >= 0} continue
    set_dont_touch [get_nets -quiet [list [$net getName]]]
}
estimate_parasitics -placement
repair_design

set all_new {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} {
        lappend all_new $inst
        dict set is_new [$inst getName] 1
    }
}

# Fill is taken out in a window around each new cell's target place, and
# the new cells are legalized with every other cell locked. A cell that
# lands farther than 8 um from its target goes back to it with a wider
# window once. Clusters such as the 28 held flops still spread further,
# because the free sites near them are fewer than their cells.
set targets {}
foreach inst $all_new {
    dict set targets [$inst getName] [$inst getLocation]
}
set fill_removed {}


# The clusters' windows are cleared whole
set doomed {}
foreach window $cluster_windows {
    lassign $window x0 y0 x1 y1
    foreach inst [$block getInsts] {
        if {![is_fill $inst] || [dict exists $fill_kept [$inst getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $y0 && [$box yMin] < $y1} {
            dict set doomed [$inst getName] [[$inst getMaster] getName]
        }
    }
}
dict for {name master} $doomed {
    dict set fill_removed $name $master
    odb::dbInst_destroy [$block findInst $name]
}

legalize_new $all_new

filler_placement -prefix INJECT_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Patched layout and the nets to route
# ----------------------------------------------------------------------------

set route_nets {}
foreach inst $all_new {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set route_nets [$net getName] 1
        }
    }
}
dict for {name net} $changed {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set route_nets $name 1
    }
}
set file [open $results/inject_nets.txt w]
puts $file [join [lsort [dict keys $route_nets]] \n]
close $file
set file [open $results/inject_cells.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $all_new] {
    lassign [$inst getLocation] x y
    lassign [dict get $targets [$inst getName]] tx ty
    puts $file [format "%s %s %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
                    [um [expr {abs($x - $tx) + abs($y - $ty)}]]]
}
close $file
set file [open $results/inject_fill_removed.txt w]
dict for {name master} $fill_removed {
    puts $file "$name $master"
}
close $file
puts [format "patched: %d new cells, %d nets to route, %d fill cells removed" \
          [llength $all_new] [dict size $route_nets] [dict size $fill_removed]]

write_db  $results/patched.odb
write_def $results/patched.def
