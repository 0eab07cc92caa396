# ----------------------------------------------------------------------------
# cts.tcl: clock trees, SRAM clocks and timing repair
# ----------------------------------------------------------------------------

set stage_input placed
set corners     {slow fast}
source flow/open.tcl

# ----------------------------------------------------------------------------
# SRAM clock gates off the tree
# ----------------------------------------------------------------------------

# The tree builder clocks macros on a tree of their own, well before the
# registers. The SRAM port clock gates are taken off the clock for the build
# and hung on the register tree afterwards, at a chosen lead. Each SRAM clock
# pin loads its gate with 25 fF: an ICGx2 gave it 272 ps of slew at SS, so
# the gates are sized up here, where the tree builder does not see them.
set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
set sram_gates {}
foreach inst [$block getInsts] {
    if {![regexp {^u_align\.u_sram_[0-9]+\.u_(read|write)_gate\.u_icg$} [$inst getName]]} continue
    [$inst findITerm CLK] disconnect
    $inst swapMaster $gate_master
    lappend sram_gates [$inst getName]
}
if {[llength $sram_gates] != 2 * $::env(MACRO_COUNT)} {
    error "expected [expr {2 * $::env(MACRO_COUNT)}] SRAM clock gates, found [llength $sram_gates]"
}

# ----------------------------------------------------------------------------
# Spare flops off the tree
# ----------------------------------------------------------------------------

# On the clock roots, the 32 spare flops scattered over the core took tree
# buffers of their own: 708 buffers against 644 without spares. They are
# taken off for the build and hung on existing tree nets near them
# afterwards, which left 560.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_flop$} [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    lappend spare_flops [list $inst [[lindex [[$pin getNet] getBTerms] 0] getName]]
    $pin disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set tree_options {}
if {[info exists ::env(CTS_TREE_OPTIONS)]} {
    set tree_options $::env(CTS_TREE_OPTIONS)
}
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    {*}$tree_options

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock balanced to the core clock
# ----------------------------------------------------------------------------

# The reg_clk tree is far shallower than the clk tree. Buffers at its root
# bring its registers to the mean arrival of the clk registers, so that paths
# between the two clocks need little hold repair.
source flow/clock_arrival.tcl

set core_arrival [mean_arrival [register_clock_pins clk] clk]
set steps [delay_clock reg_clk $core_arrival $::env(CTS_DELAY_BUF)]
puts [format "reg_clk: %d delay buffers, clk registers at %.1f ps" $steps $core_arrival]

# ----------------------------------------------------------------------------
# Spare flops on the tree
# ----------------------------------------------------------------------------

# Each spare flop goes on the nearby ungated net of its clock whose pins see
# the clock closest to the mean register arrival.
set spare_nets [dict create clk [ungated_tree_nets clk] reg_clk [ungated_tree_nets reg_clk]]
foreach spare $spare_flops {
    lassign $spare inst clock
    set net [nearest_tree_net [dict get $spare_nets $clock] $inst $core_arrival $clock]
    [$inst findITerm CLK] connect $net
}
estimate_parasitics -placement
puts "spare flops: [llength $spare_flops] hung on the trees"

# ----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# ----------------------------------------------------------------------------

# Each gate goes on the ungated clk net whose nearby pins see the clock
# early enough that the SRAM pin behind the gate leads the registers that
# drive the SRAM by SRAM_CLOCK_LEAD. The gate's own delay is guessed in the
# first round and measured for the next ones.
set tree_nets  [ungated_tree_nets clk]
set gate_delay {}
foreach name $sram_gates {
    dict set gate_delay $name 30.0
}

proc hang_sram_gates {rounds} {
    global block sram_gates tree_nets gate_delay
    for {set round 1} {$round <= $rounds} {incr round} {
        foreach name $sram_gates {
            set gate   [$block findInst $name]
            set sram   [sram_of_gate $gate]
            set target [expr {[mean_arrival [driving_registers $sram [gate_kind $gate]]] - $::env(SRAM_CLOCK_LEAD)}]
            set want   [expr {$target - [dict get $gate_delay $name]}]

            set clock_pin [$gate findITerm CLK]
            if {[$clock_pin getNet] ne "NULL"} {
                $clock_pin disconnect
            }
            $clock_pin connect [nearest_tree_net $tree_nets $gate $want]
        }
        estimate_parasitics -placement

        foreach name $sram_gates {
            set gate [$block findInst $name]
            set in   [pin_arrival "$name/CLK"]
            set out  [pin_arrival "[[sram_of_gate $gate] getName]/[gate_kind $gate]clk"]
            dict set gate_delay $name [expr {$out - $in}]
        }
    }
}

hang_sram_gates 3

# The gate's own delay depends on the net it hangs on, so the rounds above
# can leave a gate far from the lead (-6 to 47 ps on one tree). The last
# placement of each gate is picked among the best candidate nets by the lead
# that it actually gives, in two passes, because gates that share a trunk
# net load it for each other.
proc settle_sram_gates {count {names {}}} {
    global block sram_gates tree_nets gate_delay
    if {![llength $names]} {
        set names $sram_gates
    }
    foreach name $names {
        set gate      [$block findInst $name]
        set sram      [sram_of_gate $gate]
        set pin       "[$sram getName]/[gate_kind $gate]clk"
        set registers [mean_arrival [driving_registers $sram [gate_kind $gate]]]
        set want      [expr {$registers - $::env(SRAM_CLOCK_LEAD) - [dict get $gate_delay $name]}]
        set clock_pin [$gate findITerm CLK]
        set best      {}
        foreach net [ranked_tree_nets $tree_nets $gate $want $count] {
            $clock_pin disconnect
            $clock_pin connect $net
            estimate_parasitics -placement
            set lead [expr {$registers - [pin_arrival $pin]}]
            set miss [expr {abs($lead - $::env(SRAM_CLOCK_LEAD))}]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $net $lead]
            }
        }
        lassign $best miss net lead
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "%s: lead %.1f ps on %s" $name $lead [$net getName]]
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair at SS and FF, against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which the
# constraints read once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Setup repair retunes the tree, so the SRAM gates are hung again on the
# tree it leaves. Hold is repaired later, at global route and on the routed
# layout. Repaired here as well, a third of the endpoints near zero slipped
# by global route and took a second cell there.
estimate_parasitics -placement
output_budgets_as_signoff
source scripts/setup_classes.tcl
setup_class_table $::env(REPORTS_DIR)/setup_classes_cts_unrepaired.txt

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set tree_nets [ungated_tree_nets clk]
hang_sram_gates 2
settle_sram_gates 16
settle_sram_gates 16

# Gates that share a trunk or leaf net with the registers of another SRAM
# move that SRAM's lead once they are hung: the last pass above printed 38.6
# ps for SRAM 0's read gate, which read 60.5 ps once every gate was hung,
# and 61.2 ps at SS on the routed layout. Where the layout states a
# tolerance, the leads are measured once every gate is hung, the gates that
# miss the aim by more than it are settled again, up to six times, and the
# stage stops if one still misses. A tree built without timing-driven skew
# has a fifth fewer nets: three rounds of 16 candidates left one write gate
# at 51.9 ps, moved there by another SRAM's gate that the last round took
# off its net. Later rounds weigh up to 64 candidates.
proc sram_lead {name} {
    global block
    set gate [$block findInst $name]
    set sram [sram_of_gate $gate]
    return [expr {[mean_arrival [driving_registers $sram [gate_kind $gate]]] \
                  - [pin_arrival "[$sram getName]/[gate_kind $gate]clk"]}]
}

proc lead_misses {} {
    global sram_gates
    set misses {}
    foreach name $sram_gates {
        set lead [sram_lead $name]
        if {abs($lead - $::env(SRAM_CLOCK_LEAD)) > $::env(SRAM_CLOCK_LEAD_TOLERANCE)} {
            dict set misses $name $lead
        }
    }
    return $misses
}

if {[info exists ::env(SRAM_CLOCK_LEAD_TOLERANCE)] && $::env(SRAM_CLOCK_LEAD_TOLERANCE) ne ""} {
    set misses [lead_misses]
    for {set round 1} {$round <= 6 && [dict size $misses]} {incr round} {
        puts "SRAM clock leads, round $round: [dict size $misses] outside $::env(SRAM_CLOCK_LEAD) +- $::env(SRAM_CLOCK_LEAD_TOLERANCE) ps"
        settle_sram_gates [expr {min(64, 16 << ($round - 1))}] [dict keys $misses]
        set misses [lead_misses]
    }
    if {[dict size $misses]} {
        set text [lmap {name lead} $misses {format "%s %.1f ps" $name $lead}]
        error "SRAM clock leads outside $::env(SRAM_CLOCK_LEAD) +- $::env(SRAM_CLOCK_LEAD_TOLERANCE) ps: [join $text {, }]"
    }
    set leads [lmap name $sram_gates {sram_lead $name}]
    puts [format "SRAM clock leads: all %d within %s +- %s ps (%.1f to %.1f ps)" [llength $sram_gates] \
        $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_LEAD_TOLERANCE) \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# The port delays' reference register was picked on the tree before setup
# repair, which left it 16 ps late at SS. It is picked again for the sizing.
read_sdc $::env(SDC_FILE)
output_budgets_as_signoff
source flow/port_hold.tcl

source flow/clock_buffer_straps.tcl
set moved [buffers_on_straps [list $::env(CTS_ROOT_BUF) [lindex $::env(CTS_BUF_LIST) 0]]]
puts "clock buffers: $moved moved onto the M5 strap pairs"
if {[llength $::strap_left]} {
    puts "clock buffers left off their pairs (row end or another buffer): [join $::strap_left {, }]"
}

foreach inst $::strap_held {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $::strap_held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stage cts
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report $stage
setup_class_table $::env(REPORTS_DIR)/setup_classes_cts.txt 20.0
source flow/clock_report.tcl
