# ----------------------------------------------------------------------------
# shift.sdc: scan shift mode constraints of niort_ecc
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks run at the 200 MHz shift rate
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk reg_clk}]

# The clk and reg_clk ports may arrive up to 20 ps apart at the block edge.
# Paths between the two clocks carry that skew on top of the uncertainty.
set port_skew 20
foreach {launch capture} {clk reg_clk reg_clk clk} {
    set_clock_uncertainty -setup [expr {27 + $port_skew}] -from $launch -to $capture
    set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from $launch -to $capture
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty has a typical view only, so its arcs and its pins'
# setup and hold checks take 10% each way against the design. The timer
# derates a setup check by the late factor and a hold check by the early
# one, so both check factors are 1.10: each check's time grows by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Scan chains, 0 to 14 on clk and 15 on reg_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock     -max 2500 [get_ports $core_scan_in]
set_input_delay  {*}$core_clock     -min 0    [get_ports $core_scan_in]
set_input_delay  {*}$register_clock -max 2500 [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock     -max 2500 [get_ports $core_scan_out]
set_output_delay {*}$core_clock     -min 0    [get_ports $core_scan_out]
set_output_delay {*}$register_clock -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0    [get_ports {scan_out[15]}]

# Core clock ports
set core_inputs  [get_ports {rst_n phy_a_rd_* phy_b_rd_* host_rd_ready host_wr_valid host_wr_data* host_wr_last}]
set core_outputs [get_ports {phy_a_wr_* phy_b_wr_* host_rd_valid host_rd_data* host_rd_tag* host_rd_last
                             host_rd_poison host_rd_replay host_wr_ready}]

set_input_delay  {*}$core_clock -max 2500 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2500 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Register clock ports
set register_inputs  [get_ports {reg_rst_n axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_bready axi_arvalid
                                 axi_araddr* axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata*
                                 axi_rresp* reg_irq}]

set_input_delay  {*}$register_clock -max 2500 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 2500 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs
