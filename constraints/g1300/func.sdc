# ----------------------------------------------------------------------------
# func.sdc: functional mode constraints of niort_ecc, the 1.3 GHz grade
# ----------------------------------------------------------------------------

# Release 1.3's functional constraints with the grade's clocks. The port
# budgets, uncertainties and derates are the same absolute times.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core and register clocks, rising together: the 1.3 GHz speed grade, with
# the register clock divided by two from the same source outside the block
set core_period     769
set register_period [expr {2 * $core_period}]
create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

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

# Scan shift is timed in its own mode, so the clock gates' test enable is off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 5  [get_ports {phy_a_wr_* phy_b_wr_*}]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------

# The neighbours' delays are absolute times and do not scale with the
# period: the block keeps the period less the budget less the 27 ps setup
# uncertainty, 342 ps (PHY), 252 ps (host) and 621 ps (AXI4-Lite).

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# PHY read and write
set phy_inputs  [get_ports {phy_a_rd_* phy_b_rd_*}]
set phy_outputs [get_ports {phy_a_wr_* phy_b_wr_*}]

set_input_delay  {*}$core_clock -max 400 $phy_inputs
set_input_delay  {*}$core_clock -min 0   $phy_inputs
set_output_delay {*}$core_clock -max 400 $phy_outputs
set_output_delay {*}$core_clock -min 0   $phy_outputs

# Host read return and write
set host_inputs  [get_ports {host_rd_ready host_wr_valid host_wr_data* host_wr_last}]
set host_outputs [get_ports {host_rd_valid host_rd_data* host_rd_tag* host_rd_last host_rd_poison host_rd_replay host_wr_ready}]

set_input_delay  {*}$core_clock -max 490 $host_inputs
set_input_delay  {*}$core_clock -min 0   $host_inputs
set_output_delay {*}$core_clock -max 490 $host_outputs
set_output_delay {*}$core_clock -min 0   $host_outputs

# AXI4-Lite
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

set_input_delay  {*}$register_clock -max 890 $axi_inputs
set_input_delay  {*}$register_clock -min 0   $axi_inputs
set_output_delay {*}$register_clock -max 890 $axi_outputs
set_output_delay {*}$register_clock -min 0   $axi_outputs

# Resets and interrupt, half a period of their own clock
set core_half     [expr {$core_period / 2.0}]
set register_half [expr {$register_period / 2.0}]

set_input_delay  {*}$core_clock     -max $core_half     [get_ports rst_n]
set_input_delay  {*}$core_clock     -min 0              [get_ports rst_n]
set_input_delay  {*}$register_clock -max $register_half [get_ports reg_rst_n]
set_input_delay  {*}$register_clock -min 0              [get_ports reg_rst_n]
set_output_delay {*}$register_clock -max $register_half [get_ports reg_irq]
set_output_delay {*}$register_clock -min 0              [get_ports reg_irq]

# Scan ports, half a period of the clock of their chain (chain 15 is reg_clk's)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock     -max $core_half     [get_ports $core_scan_in]
set_input_delay  {*}$core_clock     -min 0              [get_ports $core_scan_in]
set_input_delay  {*}$register_clock -max $register_half [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0              [get_ports {scan_in[15]}]
set_output_delay {*}$core_clock     -max $core_half     [get_ports $core_scan_out]
set_output_delay {*}$core_clock     -min 0              [get_ports $core_scan_out]
set_output_delay {*}$register_clock -max $register_half [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0              [get_ports {scan_out[15]}]
