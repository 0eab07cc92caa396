# ----------------------------------------------------------------------------
# config.mk: settings of the 1.3 GHz grade (VARIANT=g1300)
# ----------------------------------------------------------------------------

# Read after flow/config.mk, whose settings hold unless set again here. The
# grade is release 1.6's function at 769 and 1,538 ps in release 1.3's slot:
# its outline, pins, keep-out, supply pins and grid are release 1.3's.

DESIGN_JSON      = design_g1300.json
export SDC_FILE  = constraints/g1300/func.sdc

# ----------------------------------------------------------------------------
# Timing repair and SLVT
# ----------------------------------------------------------------------------

# Repair keeps 15 ps in hand at 769 ps, and cells on setup paths below 25
# ps after the repair on global routes go SLVT, for the +20 ps that the
# grade aims at on sign-off's extraction.
export SETUP_SLACK_MARGIN = 15
export SLVT_MARGIN_ROUTE  = 25

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Full-load budget of the grade at TT: 72.3 pJ a line at one line every two
# cycles of 769 ps
POWER_MAX_FULL_MW = 47.0
