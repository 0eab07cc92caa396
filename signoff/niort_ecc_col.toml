# ----------------------------------------------------------------------------
# niort_ecc_col.toml: sign-off configuration of the Niort-ECC block, the
# column derivative (1:2, PHY on the west edge, host on the east edge)
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml", "signoff/niort_ecc.g1200.toml", "signoff/niort_ecc.replay.toml"]

design = "design.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[files]
synth = "build/niort_ecc_col/synth/niort_ecc.v"
def   = "build/niort_ecc_col/final/niort_ecc.def"
gds   = "build/niort_ecc_col/final/niort_ecc.gds"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die 87.804 x 171.180 um, from 56% utilization at the floorplan trial
# (runs/020), frozen with the layout
[[goal]]
figure = "die_area_um2"
max    = 15031
