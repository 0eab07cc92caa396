# ----------------------------------------------------------------------------
# niort_ecc.g1200.toml: modes and periods of the 1.2 GHz layouts
# ----------------------------------------------------------------------------

# Releases 1.3 to 1.6 run the core clock at 833 ps and the register clock at
# twice that, with the constraints of constraints/.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Periods
# ----------------------------------------------------------------------------

# The locked limits allow periods up to 889 and 1,778 ps.
[[goal]]
figure = "period_ns"
max    = 0.833

[[goal]]
figure = "period_reg_clk_ns"
max    = 1.666
