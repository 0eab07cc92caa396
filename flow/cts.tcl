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
if {[llength $sram_gates] != 20} {
    error "expected 20 SRAM clock gates, found [llength $sram_gates]"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUF) \
    -buf_list $::env(CTS_BUF_LIST) \
    -max_skew $::env(CTS_MAX_SKEW)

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
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set tree_nets [ungated_tree_nets clk]
hang_sram_gates 2

# The port delays' reference register was picked on the tree before setup
# repair, which left it 16 ps late at SS. It is picked again for the sizing.
read_sdc $::env(SDC_FILE)
source flow/port_hold.tcl

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stage cts
estimate_parasitics -placement
source flow/stage_report.tcl
stage_report $stage
source flow/clock_report.tcl
