# ----------------------------------------------------------------------------
# niort_ecc.common.toml: sign-off settings that every layout of the Niort-ECC
# block shares
# ----------------------------------------------------------------------------

# Each layout's own file names its design description and macros, since
# included files cannot override each other. The modes and periods of the
# 1.2 GHz layouts are in niort_ecc.g1200.toml, since the 1.3 GHz grade has
# constraints of its own. The replay bench is in niort_ecc.replay.toml,
# since releases 1.6 and 1.7 run a patched copy of it.

# ----------------------------------------------------------------------------
# Scan, added in layout
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and static IR drop are judged in the workload's full-load window,
# where each SRAM draws more than the 2 mW that the IR limit assumes. Over
# the whole run, idle and quarter load included, an SRAM averages 1.35 mW.
[power]
workload = "test=workload"
from_ns  = "full_from_ns"
to_ns    = "full_to_ns"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The register file keeps eight bits of write data. STATUS (write 1 to
# clear) and IRQ_ENABLE are eight bits wide, and a write to a counter clears
# it whatever the data, so the upper write data bits go nowhere.
[[allow]]
what   = "unread_input"
names  = [
          "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]",
          "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
          "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
          "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]"
]
reason = "the widest writable registers, STATUS and IRQ_ENABLE, hold eight bits; write data above bit 7 has no register"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The field arithmetic, the log table and the syndrome and device tables are
# called only from constant functions and localparams (GF_LOG, MATRIX, the
# encoder's CHECK_MATRIX, DEVICE_OF_POSITION), so they run at elaboration.
# gf_log, gf_log_difference, codeword_symbol and the position functions that
# it calls work on live syndromes and symbols, and stay counted.
[[coverage.exclude]]
module = "niort_gf"
text   = [
          "gf_times_alpha(input", "if (value[7])", "gf_multiply(input", "for (int i = 0; i < 8; i++)",
          "if (b[i])", "gf_alpha_power(input", "i < n % 255", "gf_log_table()", "n < 255", "syndrome_matrix()",
          "r < SYNDROMES", "p < SYMBOLS", "b < 8", "position_device(input", "device_table()"
]
reason = "constant functions of GF(2^8), evaluated only at elaboration for the GF_LOG, MATRIX, CHECK_MATRIX and DEVICE_OF_POSITION localparams"

# ----------------------------------------------------------------------------
# Every grade
# ----------------------------------------------------------------------------

# No stage is added at a higher clock: a line is still returned 7 cycles
# after its last beat, with four codewords a cycle.
[[goal]]
figure = "bench_read_latency_cycles"
max    = 7

[[goal]]
figure = "bench_codewords_per_cycle"
min    = 4

# The integration notes give the chip grid what release 1.2 left above the
# block's own drop, so the drop may not grow with the clock, on any layout.
# The goal holds the worse rail; scripts/ir_rails.py holds each rail.
[[goal]]
figure = "ir_drop_pct"
max    = 2.12
