# ----------------------------------------------------------------------------
# config.mk: settings of release 1.6 (VARIANT=inject)
# ----------------------------------------------------------------------------

# Release 1.6 is an ECO on release 1.3's routed layout, so every layout
# setting is release 1.3's. Its netlist is release 1.3's synthesized netlist
# with the netlist patch, and its layout comes from the ECO stages of
# eco.mk in place of synthesis and the flow's own stages.
ECO_OF      = niort_ecc
DESIGN_JSON = eco/design.json
