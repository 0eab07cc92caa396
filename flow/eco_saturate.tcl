# ----------------------------------------------------------------------------
# eco_saturate.tcl: STATUS bit 7 from spare cells, metal only
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_BASE_ODB)

set block [ord::get_db_block]
set changed_nets {}

# ----------------------------------------------------------------------------
# Taps in the release 1.1 netlist
# ----------------------------------------------------------------------------

set taps [dict create]
set handle [open $::env(ECO_TAPS)]
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] function net_name
    dict set taps $function $net_name
}
close $handle

proc tap {function} {
    if {![dict exists $::taps $function]} {
        error "no tap for $function"
    }
    set net [[ord::get_db_block] findNet [dict get $::taps $function]]
    if {$net eq "NULL"} {
        error "tap net [dict get $::taps $function] for $function is not in the database"
    }
    return $net
}

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name is not in the database"
    }
    return $inst
}

proc pin_of {inst_name pin_name} {
    set pin [[instance $inst_name] findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "pin $inst_name/$pin_name is not in the database"
    }
    return $pin
}

proc touch {net} {
    if {$net ne "NULL"} {
        lappend ::changed_nets [$net getName]
    }
}

# Moves one pin to another net; both nets are routed again. Spares are
# dont_touch, which is lifted for the edit and set again after it.
proc reconnect {pin net} {
    set inst  [$pin getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach item [list [$pin getNet] $net] {
        if {$item ne "NULL" && [$item isDoNotTouch]} {
            $item setDoNotTouch 0
        }
    }
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
    $inst setDoNotTouch $fixed
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# A spare gate's inputs leave its tie net, and its output drives a new net
proc spare {inst_name output_name args} {
    foreach {pin_name net} $args {
        reconnect [pin_of $inst_name $pin_name] $net
    }
    set output [new_net $output_name]
    set inst   [instance $inst_name]
    set fixed  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    [pin_of $inst_name Y] connect $output
    $inst setDoNotTouch $fixed
    return $output
}

# The net that a register's D pin reads
proc d_net {register} {
    return [[pin_of $register D] getNet]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# Sets 28 to 31 hold the reg_clk flops, on ungated leaves of the register
# clock, so the new registers stay in their scan chains and clock nets.
set status_flop    spare_28_flop
set enable_flop    spare_29_flop
set write_data_flop spare_31_flop

set status_n     [[pin_of $status_flop QN] getNet]
set enable_n     [[pin_of $enable_flop QN] getNet]
set write_data_n [[pin_of $write_data_flop QN] getNet]

# ----------------------------------------------------------------------------
# OR of the 22 counter carries
# ----------------------------------------------------------------------------

# Two device counters never step together (one device per window), so an
# XOR serves as the OR of their carries. AO21 and AO22 with their AND inputs
# paired serve as two-input ORs.
set t1  [spare spare_13_xor2 eco_carry_t1  A [tap carry_device16] B [tap carry_device17]]
set t2  [spare spare_13_or2  eco_carry_t2  A $t1 B [tap carry_device18]]
set t3  [spare spare_30_xor2 eco_carry_t3  A [tap carry_device13] B [tap carry_device14]]
set t4  [spare spare_30_ao21 eco_carry_t4  A1 [tap carry_device15] A2 [tap carry_device15] B [tap carry_device19]]
set t5  [spare spare_30_mux2 eco_carry_t5  A1 $t3 A2 $t3 B1 $t4 B2 $t4]
set t6  [spare spare_13_ao21 eco_carry_t6  A1 [tap carry_device10] A2 [tap carry_device10] B $t2]
set t7  [spare spare_13_mux2 eco_carry_t7  A1 $t6 A2 $t6 B1 $t5 B2 $t5]
set t8  [spare spare_28_xor2 eco_carry_t8  A [tap carry_device8] B [tap carry_device9]]
set t9  [spare spare_29_xor2 eco_carry_t9  A [tap carry_device0] B [tap carry_device1]]
set t10 [spare spare_29_ao21 eco_carry_t10 A1 [tap carry_uncorrectable] A2 [tap carry_uncorrectable] \
                                           B [tap carry_protocol]]
set t11 [spare spare_31_xor2 eco_carry_t11 A [tap carry_device11] B [tap carry_device12]]
set t12 [spare spare_27_xor2 eco_carry_t12 A [tap carry_device2] B [tap carry_device4]]
set t13 [spare spare_31_ao21 eco_carry_t13 A1 [tap carry_device3] A2 [tap carry_device3] B [tap carry_device5]]
set t14 [spare spare_31_or2  eco_carry_t14 A [tap carry_device6] B [tap carry_device7]]
set t15 [spare spare_27_mux2 eco_carry_t15 A1 $t12 A2 $t12 B1 $t13 B2 $t13]
set t16 [spare spare_27_or2  eco_carry_t16 A $t15 B $t14]
set t17 [spare spare_20_xor2 eco_carry_t17 A $t9 B $t11]
set t18 [spare spare_20_or2  eco_carry_t18 A $t10 B $t17]
set t19 [spare spare_20_ao21 eco_carry_t19 A1 $t16 A2 $t16 B $t18]
set t20 [spare spare_28_mux2 eco_carry_t20 A1 $t7 A2 $t7 B1 $t8 B2 $t8]
set any [spare spare_20_mux2 eco_carry_any A1 $t19 A2 $t19 B1 $t20 B2 $t20]

# ----------------------------------------------------------------------------
# Write data bit 7
# ----------------------------------------------------------------------------

# The port had no load in release 1.1. A spare buffer beside set 27 becomes
# its port buffer, and a second one adds the delay that hold at FF needs.
set write_data [spare spare_31_inv0 eco_write_data7 A $write_data_n]
set accept_n   [spare spare_31_inv1 eco_write_accept_n A [tap write_accept]]
set port_data  [spare spare_27_buf0 eco_wdata7_port A [$block findNet {axi_wdata[7]}]]
set late_data  [spare spare_31_buf0 eco_wdata7 A $port_data]

# Recirculating mux in place of the clock gate of the other six bits
set next_write_data [spare spare_31_mux2 eco_write_data7_next A1 [tap write_accept] A2 $late_data \
                                                              B1 $accept_n B2 $write_data]
reconnect [pin_of $write_data_flop D] $next_write_data

# ----------------------------------------------------------------------------
# IRQ_ENABLE bit 7
# ----------------------------------------------------------------------------

set enable_hold [spare spare_29_nor2 eco_enable7_hold A [tap reg_reset] B $enable_n]
set next_enable [spare spare_29_mux2 eco_enable7_next A1 [tap irq_enable_write] A2 $write_data \
                                                      B1 [tap not_irq_enable_write] B2 $enable_hold]
reconnect [pin_of $enable_flop D] $next_enable

# ----------------------------------------------------------------------------
# STATUS bit 7, SATURATED
# ----------------------------------------------------------------------------

# A set at the edge of its write-1-to-clear wins, as for bits 0 to 6
set clear       [spare spare_20_nor2 eco_status7_clear A [tap not_status_write] B $write_data_n]
set keep        [spare spare_28_nor2 eco_status7_keep A $status_n B $clear]
set next_status [spare spare_28_oa21 eco_status7_next A1 $any A2 $keep B [tap not_reg_reset]]
reconnect [pin_of $status_flop D] $next_status

# ----------------------------------------------------------------------------
# Interrupt
# ----------------------------------------------------------------------------

# irq_q takes NOR(reg_reset, not_irq_any). Its second input now also falls
# when bit 7 is set and enabled.
set irq_register {u_regs.irq_q$_SDFF_PP0_}
set irq_gate     [[[d_net $irq_register] getFirstOutput] getInst]
set irq_pin      NULL
foreach pin [$irq_gate getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getName] eq [[tap not_irq_any] getName]} {
        set irq_pin $pin
    }
}
if {$irq_pin eq "NULL"} {
    error "the gate ahead of $irq_register does not read [[tap not_irq_any] getName]"
}
set irq_any_n [spare spare_20_oa21 eco_irq_any_n A1 $status_n A2 $enable_n B [tap not_irq_any]]
reconnect $irq_pin $irq_any_n

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

# Bit 7 of STATUS and IRQ_ENABLE joins the read data ahead of rdata_q[7]
set low_word     [spare spare_29_and2 eco_read_low_word A [tap read_high_zero] B [tap read_low_zero]]
set read_status  [spare spare_30_nor2 eco_read_status7 A [tap not_read_status_bits] B $status_n]
set read_enable  [spare spare_31_nor2 eco_read_enable7 A [tap not_read_enable_bits] B $enable_n]
set read_either  [spare spare_29_or2  eco_read_bit7 A $read_status B $read_enable]
set rdata7       {u_regs.rdata_q[7]$_DFF_P_}
set next_rdata7  [spare spare_28_ao21 eco_rdata7_next A1 $low_word A2 $read_either B [d_net $rdata7]]
reconnect [pin_of $rdata7 D] $next_rdata7

# ID revision 2: bit 0 drops and bit 1 rises when ID is read. Bit 0's D pin
# is driven by an inverter, whose input is forced high.
set rdata0        {u_regs.rdata_q[0]$_DFF_P_}
set rdata0_driver [[[d_net $rdata0] getFirstOutput] getInst]
if {![string match INV* [[$rdata0_driver getMaster] getName]]} {
    error "rdata_q\[0\] is not driven by an inverter"
}
set rdata0_input  [$rdata0_driver findITerm A]
set id_bit0       [spare spare_30_or2 eco_rdata0_not_id A [$rdata0_input getNet] B [tap read_id]]
reconnect $rdata0_input $id_bit0

set rdata1        {u_regs.rdata_q[1]$_DFF_P_}
set id_bit1       [spare spare_28_or2 eco_rdata1_next A [d_net $rdata1] B [tap read_id]]
reconnect [pin_of $rdata1 D] $id_bit1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wiring and is routed again
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "saturation patch: %d nets to route" [llength $changed_nets]]

set out $::env(ECO_DIR)
file mkdir $out
set handle [open $out/patch_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle

write_db      $out/patched.odb
write_def     $out/patched.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/patched.v
