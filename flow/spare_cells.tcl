# ----------------------------------------------------------------------------
# spare_cells.tcl: spare gate sets for metal-only changes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells of a set
# ----------------------------------------------------------------------------

# The kit has no 2:1 mux. An AO22 with one of the set's inverters on the
# select serves as one.
set spare_gates {
    inv0   INVx2_ASAP7_75t_L
    inv1   INVx2_ASAP7_75t_L
    nand2  NAND2x1_ASAP7_75t_L
    nor2   NOR2x1_ASAP7_75t_L
    and2   AND2x2_ASAP7_75t_L
    or2    OR2x2_ASAP7_75t_L
    xor2   XOR2x1_ASAP7_75t_L
    xnor2  XNOR2x1_ASAP7_75t_L
    mux2   AO22x1_ASAP7_75t_L
    ao21   AO21x1_ASAP7_75t_L
    oa21   OA21x2_ASAP7_75t_L
    buf0   BUFx2_ASAP7_75t_L
    buf1   BUFx2_ASAP7_75t_L
}
# The sets beside the register file and its counters carry more of the
# kinds that a register change takes most: the saturation flag used up the
# OR2, XOR2 and AO22 spares there.
set register_extra {
    or2b   OR2x2_ASAP7_75t_L
    or2c   OR2x2_ASAP7_75t_L
    xor2b  XOR2x1_ASAP7_75t_L
    xor2c  XOR2x1_ASAP7_75t_L
    mux2b  AO22x1_ASAP7_75t_L
    mux2c  AO22x1_ASAP7_75t_L
}
set tie_master   TIELOx1_ASAP7_75t_L
set gate_master  ICGx2_ASAP7_75t_L
set flop_master  SDFHx1_ASAP7_75t_L

foreach name [concat [dict values $spare_gates] [dict values $register_extra] $tie_master $gate_master $flop_master] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "spare cell $name is not in the library"
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            error "spare cell $name is barred by DONT_USE_CELLS ($pattern)"
        }
    }
}

# ----------------------------------------------------------------------------
# Set sites
# ----------------------------------------------------------------------------

# Sets go only on rows of 10 um or more, so that none lands in the pin
# channel of an SRAM pair, which its hold buffers need.
set ::spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= 10 * $dbu} {
        lappend ::spare_rows [list [$box xMin] [$box yMin] [expr {[$box xMax] - 2 * $dbu}]]
    }
}

# Nearest point on a row that can take a set
proc spare_site {x y} {
    set best {}
    foreach row $::spare_rows {
        lassign $row left bottom right
        set site_x [expr {min(max(round($x), $left), $right)}]
        set distance [expr {hypot($site_x - $x, $bottom - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x $bottom]
        }
    }
    return [lrange $best 1 2]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# Even grid over the core, SPARE_COLUMNS by SPARE_BANDS. The grid points
# numbered in SPARE_SKIP get no set, and the other sets keep their grid
# numbers.
set core    [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set bands   $::env(SPARE_BANDS)
set sites   {}
for {set band 0} {$band < $bands} {incr band} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($band + 0.5) * [$core dy] / $bands}]
        set index [expr {$band * $columns + $column}]
        if {$index in $::env(SPARE_SKIP)} {
            puts "Spare grid point $index: no set"
            continue
        }
        lappend sites [list $index {*}[spare_site $x $y]]
    }
}
set grid_sets [expr {$columns * $bands}]

# Two more sets beside the register file and two beside its counters, at the
# medians of the south and north halves of their cells
set register_cells {}
set counter_cells  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_regs.* $name]} continue
    if {[string first counter $name] >= 0} {
        lappend counter_cells [$inst getLocation]
    } else {
        lappend register_cells [$inst getLocation]
    }
}
set extra $grid_sets
foreach {unit cells} [list "register file" $register_cells counters $counter_cells] {
    if {[llength $cells] < 2} {
        error "no placed cells of the $unit found by name"
    }
    set cells [lsort -integer -index 1 $cells]
    set half  [expr {[llength $cells] / 2}]
    foreach group [list [lrange $cells 0 $half-1] [lrange $cells $half end]] {
        lappend sites [list $extra {*}[spare_site [median [lmap cell $group {lindex $cell 0}]] \
                                                  [median [lmap cell $group {lindex $cell 1}]]]]
        incr extra
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A set inside a placement region joins the region's group, or the
# legalizer moves it out of the region.
proc region_group {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

proc spare_cell {name master_name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set group [region_group $x $y]
    if {$group ne ""} {
        $group addInst $inst
    }
    return $inst
}

proc tie_inputs {inst net} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $net
        }
    }
}

# Every set gets a scan flop, clocked by clk in the grid sets and by reg_clk
# beside the register file. 28 clk flops bring the 8,522 clk scan flops to
# 8,550, so the 15 clk chains hold 570 each. Every fourth set gets a clock
# gate. The flops stay off dont_touch, because the tree builder must
# connect their clock pins.
set clock_nets [dict create clk     [[$block findBTerm clk] getNet] \
                            reg_clk [[$block findBTerm reg_clk] getNet]]
set fixed_cells {}
set tie_nets    {}
set flops       {}
set gates       0

foreach site $sites {
    lassign $site index x y
    set prefix [format spare_%02d $index]

    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [spare_cell ${prefix}_tielo $tie_master $x $y]
    [$tie findITerm L] connect $low
    lappend fixed_cells ${prefix}_tielo
    lappend tie_nets ${prefix}_low

    set gates_here $spare_gates
    if {$index >= $grid_sets} {
        set gates_here [concat $spare_gates $register_extra]
    }
    foreach {kind master} $gates_here {
        tie_inputs [spare_cell ${prefix}_$kind $master $x $y] $low
        lappend fixed_cells ${prefix}_$kind
    }

    if {$index % 4 == 0} {
        tie_inputs [spare_cell ${prefix}_icg $gate_master $x $y] $low
        lappend fixed_cells ${prefix}_icg
        incr gates
    }

    set clock [expr {$index < $grid_sets ? "clk" : "reg_clk"}]
    set flop  [spare_cell ${prefix}_flop $flop_master $x $y]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect [dict get $clock_nets $clock]
    lappend flops [list ${prefix}_flop $clock]

    puts [format "Spare set %2d at (%.2f, %.2f) um, flop on %s" \
              $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}

# Cells made through odb stay off VDD and VSS until the global connection
# rules are applied again.
global_connect

# Tie nets are held too, or repair puts buffers behind the ties
set_dont_touch [get_cells $fixed_cells]
set_dont_touch [get_nets $tie_nets]

set clk_flops [llength [lsearch -all -index 1 $flops clk]]
puts "Spare cells: [llength $sites] sets, [expr {[llength $fixed_cells] + [llength $flops]}] cells,\
      $gates clock gates, $clk_flops clk and [expr {[llength $flops] - $clk_flops}] reg_clk flops"
