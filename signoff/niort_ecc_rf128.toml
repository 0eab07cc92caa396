# ----------------------------------------------------------------------------
# niort_ecc_rf128.toml: sign-off configuration of the register-file derivative
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml", "signoff/niort_ecc.g1200.toml", "signoff/niort_ecc.replay.toml"]

design = "design_rf128.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/macros/fakeregfile_128x64.sv"]

[files]
synth = "build/niort_ecc_rf128/synth/niort_ecc.v"
def   = "build/niort_ecc_rf128/final/niort_ecc.def"
gds   = "build/niort_ecc_rf128/final/niort_ecc.gds"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die 166.968 x 85.590 um, from 52% utilization at the floorplan trial
# (runs/023), frozen with the layout
[[goal]]
figure = "die_area_um2"
max    = 14291

# ----------------------------------------------------------------------------
# Collision bench
# ----------------------------------------------------------------------------

# A bench of the alignment buffer's port rules, written from the interface
# document, section 3.6: order violations and lost halves that make requests
# meet at a register-file port, chains of completions a cycle apart, short
# core resets among them, and random in-order traffic. It catches the
# buffer's mutants that the locked bench leaves, since that bench keeps the
# same tag order.
[[extra_bench]]
top       = "niort_collision_tb"
files     = [
             "tb/niort_codec_tb_pkg.sv",
             "tests/bench/niort_replay_tb_pkg.sv",
             "tests/bench/niort_collision_tb_pkg.sv",
             "tests/bench/niort_collision_tb.sv"
]
plusargs  = [
             "+test=overlap",
             "+test=lost_half",
             "+test=failed_stored",
             "+test=completions",
             "+test=chains",
             "+test=resets",
             "+test=random +seed=1",
             "+test=random +seed=2"
]
timescale = "1ns/1ps"
