# ----------------------------------------------------------------------------
# niort_ecc.limits.toml: sign-off limits of the Niort-ECC block
# ----------------------------------------------------------------------------

kind           = "block"
kit            = "asap7"
cells          = 100000
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

# Register clock, divided by two outside the block
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# PHY read and write, abutting neighbor
[[timing.port]]
name      = ["phy_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Host read return and write
[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# AXI4-Lite on the register clock
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Resets, interrupt and scan in functional mode
[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Throughput and latency, from the workload run
# ----------------------------------------------------------------------------

# Read: 8 / CODEWORDS_PER_CYCLE cycles per line
[[goal]]
figure = "read_cycles_per_line_x_codewords"
value  = "bench_read_cycles_per_line * bench_codewords_per_cycle"
max    = 8.0

[[goal]]
figure = "bench_codewords_per_cycle"
min    = 2
max    = 4

# Write: one line every two cycles
[[goal]]
figure = "bench_write_cycles_per_line"
max    = 2.0

# Last beat of the later half to first corrected beat
[[goal]]
figure = "bench_read_latency_cycles"
max    = 10

# ----------------------------------------------------------------------------
# Outline, frozen with the RTL
# ----------------------------------------------------------------------------

# Die 177.444 x 90.720 um, from 52% utilization at the first floorplan
[[goal]]
figure = "die_area_um2"
max    = 16098
