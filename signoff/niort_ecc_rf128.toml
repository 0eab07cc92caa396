# ----------------------------------------------------------------------------
# niort_ecc_rf128.toml: sign-off configuration of the register-file derivative
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml"]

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
