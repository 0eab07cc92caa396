# ----------------------------------------------------------------------------
# niort_ecc_g1300.toml: sign-off configuration of the 1.3 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml"]

# Release 1.6's function in the grade's own RTL tree, with the locked bench
# and the bench patch of release 1.6 applied to a copy in the build folder
design = "design_g1300.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[files]
synth = "build/niort_ecc_g1300/synth/niort_ecc.v"
def   = "build/niort_ecc_g1300/final/niort_ecc.def"
gds   = "build/niort_ecc_g1300/final/niort_ecc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/g1300/func.sdc"]

# Scan shift runs at 200 MHz on every grade
[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Replay bench
# ----------------------------------------------------------------------------

# The replay bench from the patched copy, whose register-reset test reads
# release 1.6's ID
[[extra_bench]]
top       = "niort_replay_tb"
files     = [
             "build/niort_ecc_g1300/src/tb/niort_codec_tb_pkg.sv",
             "build/niort_ecc_g1300/src/tests/bench/niort_replay_tb_pkg.sv",
             "build/niort_ecc_g1300/src/tests/bench/niort_replay_tb.sv"
]
plusargs  = [
             "+test=idle_replay",
             "+test=replay_storm +seed=1",
             "+test=replay_storm +seed=2",
             "+test=stall_mix",
             "+test=overflow",
             "+test=replay_reset",
             "+test=slow_stream"
]
timescale = "1ns/1ps"

# ----------------------------------------------------------------------------
# Targets of the grade
# ----------------------------------------------------------------------------

# The locked limits allow periods up to 889 and 1,778 ps. The grade runs the
# core clock at 769 ps for 650 million lines a second at DDR5-10400.
[[goal]]
figure = "period_ns"
max    = 0.769

[[goal]]
figure = "period_reg_clk_ns"
max    = 1.538

# Worst setup (SS, func) and worst hold (FF and SS, both modes)
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.0027

# Release 1.3's outline
[[goal]]
figure = "die_area_um2"
max    = 16098
