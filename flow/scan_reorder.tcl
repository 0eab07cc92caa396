# ----------------------------------------------------------------------------
# scan_reorder.tcl: scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# Sourced by cts.tcl once the trees are built, with parasitics estimated.
# In release 1.0 every link between two flops of one leaf net held 11 ps
# or more of hold slack at FF without a hold cell, while links across
# leaves took 1,839 cells. The chains are cut again from whole leaves, and
# within a chain the leaves are ordered so that a link between leaves
# captures at most one arrival bin later than it launches.

set block [ord::get_db_block]

source flow/scan_nets.tcl

# Early rising arrival at a clock pin, at FF, where hold is tightest
proc fast_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):\[-0-9.\]+" $text -> early]} {
        error "no rising $clock arrival at $pin"
    }
    return $early
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# The head net feeds the first flop's SI, behind the scan_in port and its
# buffers. The tail pin takes the last flop's QN, ahead of the scan_out port
# and the buffers that serve it alone. A buffer whose output also feeds the
# logic stays on the flop's QN: in the register-file derivative, moving the
# input of such a buffer to the new chain end handed 14 encoder registers
# another register's output, which only the equivalence check saw.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next "NULL"
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[is_scan_flop $inst] && [[$pin getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[is_buffer $inst] && [$pin isInputSignal]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} break
        set net $next
    }
    error "scan_in\[$chain\] reaches no SI pin through buffers"
}

proc chain_tail {chain} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set pin  $port
    set net  [$port getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $pin
        }
        if {![is_buffer $inst]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $pin
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
    error "scan_out\[$chain\] is not driven by a scan flop through buffers"
}

# ----------------------------------------------------------------------------
# Flops by clock and leaf
# ----------------------------------------------------------------------------

set leaf_flops {}
set leaf_clock {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set leaf [[$inst findITerm CLK] getNet]
    set source [clock_source $leaf]
    if {$source ni {clk reg_clk}} {
        error "scan flop [$inst getName] has no clock port behind it"
    }
    lassign [$inst getLocation] x y
    dict lappend leaf_flops [$leaf getName] [list $inst $x $y]
    dict set leaf_clock [$leaf getName] $source
}

# One arrival a leaf, from its first flop
set leaves {clk {} reg_clk {}}
dict for {leaf flops} $leaf_flops {
    set clock [dict get $leaf_clock $leaf]
    set first [lindex $flops 0 0]
    set arrival [fast_arrival "[$first getName]/CLK" $clock]
    set sum_x 0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex $flop 1]}]
    }
    dict lappend leaves $clock [list $leaf $arrival [expr {$sum_x / [llength $flops]}]]
}
puts [format "scan reorder: %d clk leaves, %d reg_clk leaves" \
          [llength [dict get $leaves clk]] [llength [dict get $leaves reg_clk]]]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Nearest flop first, from a starting point
proc walk_leaf {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        lassign $flop - x y
    }
    return $order
}

# Leaves sorted west to east fill the chains in turn, so that each chain
# holds one strip of the core. A leaf that straddles a chain boundary is cut.
# Within a chain the pieces are binned by arrival and the bins run from the
# latest to the earliest, each bin swept along the strip. A link then
# captures at most one bin later than it launches.
set scan_arrival_bin 10.0

proc cut_chains {leaf_list leaf_flops chain_count} {
    set sequence {}
    foreach leaf [lsort -integer -index 2 $leaf_list] {
        lassign $leaf name arrival
        foreach flop [lsort -integer -index 1 [dict get $leaf_flops $name]] {
            lappend sequence [list $name $arrival $flop]
        }
    }
    set total [llength $sequence]

    set pieces {}
    set chain 0
    set index 0
    foreach entry $sequence {
        while {$index >= ($chain + 1) * $total / $chain_count} {
            incr chain
        }
        lassign $entry name arrival flop
        dict lappend pieces [list $chain $name $arrival] $flop
        incr index
    }

    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set ranked {}
        dict for {key flops} $pieces {
            lassign $key piece_chain name arrival
            if {$piece_chain == $chain} {
                lappend ranked [list $arrival $flops]
            }
        }
        set order {}
        set x 0
        set y 0
        set bins {}
        foreach piece $ranked {
            lassign $piece arrival flops
            set sum_y 0
            foreach flop $flops {
                set sum_y [expr {$sum_y + [lindex $flop 2]}]
            }
            dict lappend bins [expr {int(floor($arrival / $::scan_arrival_bin))}] \
                [list [expr {$sum_y / [llength $flops]}] $flops]
        }
        set north 1
        foreach bin [lsort -integer -decreasing [dict keys $bins]] {
            set sweep [lsort -integer -index 0 [dict get $bins $bin]]
            if {!$north} {
                set sweep [lreverse $sweep]
            }
            set north [expr {!$north}]
            foreach piece $sweep {
                set walked [walk_leaf [lindex $piece 1] $x $y]
                lassign [lindex $walked end] - x y
                lappend order {*}[lmap flop $walked {lindex $flop 0}]
            }
        }
        lappend chains $order
    }
    return $chains
}

set chains [cut_chains [dict get $leaves clk] $leaf_flops 15]
lappend chains {*}[cut_chains [dict get $leaves reg_clk] $leaf_flops 1]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Ends are found on the old chains, before any SI pin is moved
set heads {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend heads [chain_head $chain]
    lappend tails [chain_tail $chain]
}

# Every SI pin is freed first. Buffers that fed only SI pins are removed
# with their nets once nothing reads them.
set freed {}
foreach chain $chains {
    foreach inst $chain {
        set pin [$inst findITerm SI]
        set net [$pin getNet]
        if {$net ne "NULL"} {
            $pin disconnect
            dict set freed [$net getName] 1
        }
    }
}

for {set chain 0} {$chain < 16} {incr chain} {
    set previous [lindex $heads $chain]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}

set removed 0
dict for {name -} $freed {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
}
puts "scan reorder: $removed buffers removed from the old links"
