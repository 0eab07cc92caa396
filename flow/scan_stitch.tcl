# ----------------------------------------------------------------------------
# scan_stitch.tcl: sixteen scan chains stitched by location
# ----------------------------------------------------------------------------

# Sourced by place.tcl after global placement, with the design loaded.

set block [ord::get_db_block]

source flow/scan_nets.tcl

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set core_flops     {}
set register_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    switch -- $source {
        clk     { lappend core_flops     [list $inst $x $y] }
        reg_clk { lappend register_flops [list $inst $x $y] }
        default { error "scan flop [$inst getName] has no clock port behind it" }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops walked from south to north in bands of 5.4 um, west to east in one
# band and back in the next
proc serpentine {flops} {
    set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    return $order
}

# The clk flops are cut into 15 strips of equal count from west to east, one
# for each of chains 0 to 14. Chain 15 takes the reg_clk flops.
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set strip [lrange $core_flops [expr {$chain * $count / 15}] [expr {($chain + 1) * $count / 15 - 1}]]
    lappend chains [serpentine $strip]
}
lappend chains [serpentine $register_flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set scan_enable [port_net scan_en]

for {set chain 0} {$chain < 16} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }

    # The scan output was tied low in the netlist. Its tie net loses the port,
    # and goes with its drivers once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
        set next "NULL"
        foreach pin [$tied getITerms] {
            set driver [$pin getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $tied
        set tied $next
    }

    puts "Scan chain $chain: [llength [lindex $chains $chain]] flops"
}
