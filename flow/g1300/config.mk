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

# Full-load budget of the grade at TT: 65.4 pJ a line at one line every two
# cycles of 769 ps (the grade's first layout was held to 72.3 pJ, 47.0 mW)
POWER_MAX_FULL_MW = 42.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The first layout's worst VSS drop (1.83% against 1.79%) sat at the trunk
# buffer clkbuf_4_8__f_clk in the channel between SRAMs 4 and 9, where the
# core grid is cut by the macros: its nearest straps were a lone VDD strap
# at SRAM 9's edge and a VSS strap 1.82 um from it, which the clock tree
# stage did not take for a pair, and the rest of its row segment is SRAM 9's
# read clock gate. With a reach set (um), straps up to 2.16 um apart count
# as a pair, a buffer whose nearest straps are no pair goes to the nearest
# pair within the reach, and the buffers moved are held in place through
# the legalization, so that the cells in their way move instead
# (flow/clock_buffer_straps.tcl).
export CLOCK_BUFFER_PAIR_REACH = 2.8

# The tree builder's timing-driven skew cost idle power. On the first two
# layouts of the four-slot delay line it hung 69 top-level buffers over a
# single clock gate each and built reg_clk with up to 96 buffers in eight
# levels (26 in five for release 1.7), and the idle window read 3.06 to
# 3.11 mW against release 1.7's 2.94 mW. Built balanced, without looking at
# the data paths, the same placement took 599 tree buffers in place of 744.
export CTS_TREE_OPTIONS = -no_timing

# SRAM clock leads at the clock tree stage: the aim stays 40 ps, and the
# stage stops if one misses it by more than 10 ps. On the routed layout the
# leads at SS read 0 to 21 ps above the stage's own figures; the ports'
# window (write hold at FF at least +2.7 ps, write, read and gate setup at
# SS at least +20 ps) is stated in the specification.
export SRAM_CLOCK_LEAD_TOLERANCE = 10

# ----------------------------------------------------------------------------
# Hold ECO
# ----------------------------------------------------------------------------

# The routed layout's five worst setup paths at sign-off (+17.8 to +19.9
# ps, host_rd_ready to the select copies and the entry count) each ran
# through a hold buffer of 27 to 44 ps at SS, put there by the repair ahead
# of detailed routing, with +33.3 ps of hold at FF. The ECO's first round
# takes hold buffers off setup paths below 30 ps (the flow's timer read
# that layout's worst path 3.7 ps above sign-off) where the hold through
# them, less their own delay, keeps the ECO's floor.
export HOLD_SETUP_RELEASE = 30

# The ECO's new delay cells stay off setup paths below 25 ps (the SLVT
# rule's level): each goes ahead of the short path's input pin nearest the
# endpoint that keeps 25 ps of setup with it in place (flow/hold_cells.tcl).
export HOLD_ECO_SETUP_FLOOR = 25

# Output budgets are timed as sign-off times them (flow/port_reference.tcl):
# on release 1.7's layout the flow read the host outputs 30 to 44 ps below
# sign-off at SS, and its repair and SLVT rule spent cells on paths with
# that much to spare.
export PORT_BUDGETS_AS_SIGNOFF = 1
