# ----------------------------------------------------------------------------
# config.mk: layout settings of niort_ecc
# ----------------------------------------------------------------------------

export DESIGN_NAME  = niort_ecc
export PLATFORM     = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Design description (RTL and bench files) and the alignment buffer's macro,
# its count and its simulation model
DESIGN_JSON         = design.json
export MACRO        = fakeregfile_64x64
export MACRO_COUNT  = 10
export MACRO_MODEL  = tb/fakeregfile_64x64.sv

# ----------------------------------------------------------------------------
# Libraries, SS and FF corners
# ----------------------------------------------------------------------------

# LVT for every cell that synthesis and repair choose. SLVT twins are
# swapped in on the setup paths that stay near zero (flow/slvt_assign.tcl).
export ASAP7_USE_VT = LVT SLVT

VT_TAG   = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
LIB_SS   = $(wildcard $(foreach kind,SIMPLE INVBUF AO OA SEQ,\
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(1)_SS_nldm_*.lib*))
LIB_FF   = $(wildcard $(foreach kind,SIMPLE INVBUF AO OA SEQ,\
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind)_$(1)_FF_nldm_*.lib*))

export TECH_LEF        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF          = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(MACRO).lef
export LIB_FILES       = $(foreach vt,$(ASAP7_USE_VT),$(call LIB_SS,$(vt))) \
                         $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib
export FAST_LIB_FILES  = $(foreach vt,$(ASAP7_USE_VT),$(call LIB_FF,$(vt))) \
                         $(PLATFORM_DIR)/lib/NLDM/$(MACRO).lib
export SDC_FILE        = constraints/func.sdc

# DFFHQx4 and the falling-edge and asynchronous flops have no SDFH twin for
# the scan swap, and no latch is wanted. Synthesis also leaves the scan flops
# to the swap. FAx1 is barred from synthesis because its sum output is too
# weak for the nets of the XOR trees: with it the syndrome paths missed by
# 162 ps at placement, without it all paths met with 48 ps to spare.
export DONT_USE_CELLS       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SL
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF* FAx1*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL. The core was sized once from the synthesized
# cells and SRAMs at 52% utilization and 2:1, and no longer follows synthesis.
export CORE_WIDTH        = 173.124
export CORE_HEIGHT       = 86.400
export CORE_MARGIN       = 2.16

export KEEPOUT_WIDTH     = 0.2
export KEEPOUT_HEIGHT    = 0.4
export KEEPOUT_CENTRE_X  = 0.3333
export KEEPOUT_CENTRE_Y  = 0.5

# Least channel between the SRAMs of a pair. Where five pairs in one row
# would leave less, they alternate between two rows.
export SRAM_CHANNEL      = 6.0

# Rows between two SRAM rows, one period of the M6 straps, so that an M6
# strap of each supply net crosses them. These rows have the block's worst
# static drop at placement: 2.9% at SS with 1.08 um of rows. With 5.4 um
# the worst drop of the block is 2.2%.
export SRAM_ROW_GAP      = 5.4
export MACRO_HALO_X      = 1.08
export MACRO_HALO_Y      = 0.54

export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# Pitch and spacing of the upper straps (flow/pdn.tcl), in um
export PDN_M8_PITCH      = 10.800
export PDN_M8_SPACING    = 3.800
export PDN_M9_PITCH      = 10.800
export PDN_M9_SPACING    = 1.600

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62

# Spare sets on an even grid over the core, columns by bands (about 25 x
# 22 um a set), and a script of placement regions or guides, if any
export SPARE_COLUMNS     = 7
export SPARE_BANDS       = 4
export SPARE_HOLD        = 0
export SPARE_SKIP        =
export PLACE_GUIDES      =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is that of a thin layer.
# The tree is built with M5's values and wide buffers.
export CTS_WIRE_LAYER    = M5
export CTS_ROOT_BUF      = BUFx16f_ASAP7_75t_L
export CTS_BUF_LIST      = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_MAX_SKEW      = 25
export CTS_DELAY_BUF     = BUFx4_ASAP7_75t_L

# Each clock gate drives 32 to 64 flops, which the tree builder's default
# clusters split over two or three leaf buffers. Clusters of up to 40 sinks
# within 60 um took the trees from 560 to 527 buffers and their power at
# full load from 6.42 to 6.19 mW.
export CTS_CLUSTER_SIZE     = 40
export CTS_CLUSTER_DIAMETER = 60

# SRAM clock pins lead the registers that drive them by this much (ps), to
# cover most of the SRAM's 50 ps input hold.
export SRAM_CLOCK_LEAD   = 40
export SRAM_GATE_CELL    = ICGx8DC_ASAP7_75t_L

# Settings that only a layout's own config.mk gives a value (the 1.3 GHz
# grade's): empty here, so that a release layout built from the grade's own
# checks does not take the grade's values from the environment
export SRAM_CLOCK_LEAD_TOLERANCE =
export CLOCK_BUFFER_PAIR_REACH   =
export HOLD_SETUP_RELEASE        =
export CTS_TREE_OPTIONS          =
export HOLD_ECO_SETUP_FLOOR      =
export PORT_BUDGETS_AS_SIGNOFF   =

# Hold at the input ports costs 20 to 40 ps at FF. The HB delay cells,
# which the *xp* pattern bars, give that delay in less area than chains of
# buffers, and serve as the input port buffers too.
export HOLD_BUF_CELLS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 0

# Input port buffers are sized up to the delay cell that gives this hold
# slack on placement parasitics, unless setup would keep less than
# PORT_SETUP_MARGIN. The host_rd_ready path had 22 ps at SS in release 1.0.
export PORT_HOLD_MARGIN   = 5
export PORT_SETUP_MARGIN  = 60

# Cells on setup paths below this slack (ps) go SLVT after the repair on
# global routes. Swapped at the clock tree stage, 356 cells went back to LVT
# in that repair, which resizes with the LVT cells alone.
export SLVT_MARGIN_ROUTE  = 5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export ROUTING_ADJUSTMENT = 0.25

# Largest miss, setup or hold in ps, at which detailed routing goes on
export ROUTE_SLACK_LIMIT  = 10

# Hold is repaired on global routes only as far as the check above needs,
# with 5 ps to spare. The post-route stage repairs the rest on the routed
# layout's own extraction. Over the endpoints near zero, the final layout's
# extraction read hold up to 3.3 ps above sign-off, and the stage's own
# extraction read up to 0.8 ps above the final one, so the floor is
# 2.7 + 3.3 + 1 ps. With a trim guard of 3 ps, rerouting the trimmed delay
# cells' nets left endpoints below the floor; with 8 ps none.
export HOLD_SLACK_MARGIN  = -5
export HOLD_ECO_FLOOR     = 7
export HOLD_TRIM_GUARD    = 8

# Fill of each threshold flavour, since a gap beside an SLVT cell takes SLVT
# fill to keep its implant whole
FILL_KINDS                = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS         = $(foreach vt,$(ASAP7_USE_VT),$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(call VT_TAG,$(vt))))

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------

# Cells without logic, left out of the netlist
export PHYSICAL_CELLS     = TAPCELL_ASAP7_75t_L $(FILL_CELLS)

export KLAYOUT_TECH       = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES          = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)

# The SRAM has no layout; it stays an empty cell in the GDS.
export GDS_ALLOW_EMPTY    = fake.*
