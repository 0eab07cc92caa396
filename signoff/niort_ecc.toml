# ----------------------------------------------------------------------------
# niort_ecc.toml: sign-off configuration of the Niort-ECC block, release
# 1.3's layout (2:1, PHY on the south edge, host on the north edge)
# ----------------------------------------------------------------------------

include = ["signoff/niort_ecc.limits.toml", "signoff/niort_ecc.common.toml", "signoff/niort_ecc.g1200.toml", "signoff/niort_ecc.replay.toml"]

design = "design.json"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[files]
synth = "build/niort_ecc/synth/niort_ecc.v"
def   = "build/niort_ecc/final/niort_ecc.def"
gds   = "build/niort_ecc/final/niort_ecc.gds"
