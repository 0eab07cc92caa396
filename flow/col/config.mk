# ----------------------------------------------------------------------------
# config.mk: settings of the column derivative (VARIANT=col)
# ----------------------------------------------------------------------------

# Read after flow/config.mk, whose settings hold unless set again here. The
# default layout, release 1.3's, never reads this file.

FLOORPLAN_SCRIPT = flow/col/floorplan.tcl
FLOORPLAN_FILES  = flow/floorplan_lib.tcl flow/col/floorplan.tcl
VARIANT_FLOORPLAN_SETTINGS = KEEPOUT_WIDTH_UM KEEPOUT_HEIGHT_UM KEEPOUT_CENTRE_X_UM KEEPOUT_CENTRE_Y_UM SRAM_COLUMN_GAP

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 1:2 (width to height), sized once from the synthesized cells and SRAMs at
# 56% utilization as release 1.3's floorplan stage counts it.
export CORE_WIDTH        = 83.484
export CORE_HEIGHT       = 166.860
export CORE_MARGIN       = 2.16

# The monitor's box, the same as release 1.3's (641 sites by 128 rows),
# halfway across the core and a quarter of the way up, in um from the
# core's lower left corner
export KEEPOUT_WIDTH_UM    = 34.614
export KEEPOUT_HEIGHT_UM   = 34.560
export KEEPOUT_CENTRE_X_UM = 41.742
export KEEPOUT_CENTRE_Y_UM = 41.715

# Rows between the two SRAM columns (trial: see runs/020)
export SRAM_COLUMN_GAP     = 10.8

# M8 straps at half release 1.3's pitch. With the SRAM columns, the rows
# enclosed by SRAMs drew their current through few M5 to M8 stacks: the
# placement estimate of the worst drop was 4.27% (VDD) and 3.88% (VSS) at
# 10.8 um, 2.66% and 2.74% at 5.4 um (release 1.3's layout: 3.11% and
# 2.78%). M9 at 5.4 um changed nothing.
export PDN_M8_PITCH        = 5.400
export PDN_M8_SPACING      = 1.100

# Pins on the long edges run on M4, those on the north edge on M5.
export IO_PLACER_H       = M4
export IO_PLACER_V       = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.68

# 4 columns by 7 bands on 83.5 x 167 um (20.9 x 23.8 um a set): no core
# point is more than about 15.8 um from a grid set, where release 1.3's 7 by
# 4 would leave a corner 21.7 um away. 4 by 8 made the spares 1.44% of the
# logic cells, over the 1.4% that the spare check allows.
export SPARE_COLUMNS     = 4
export SPARE_BANDS       = 7

# The repair at the clock tree stage placed every cell again on this outline
# (wire -4.2%) and moved the spare sets of the south band up to 10 um; they
# are held in place once legalized.
export SPARE_HOLD        = 1

# Placement regions by unit (flow/col/guides.tcl), from the unit table
export PLACE_GUIDES      = flow/col/guides.tcl
PLACE_GUIDE_INPUTS       = $(BUILD)/units.txt flow/guides_lib.tcl
