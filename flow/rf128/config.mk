# ----------------------------------------------------------------------------
# config.mk: settings of the register-file derivative (VARIANT=rf128)
# ----------------------------------------------------------------------------

# Read after flow/config.mk, whose settings hold unless set again here. The
# default layout, release 1.3's, never reads this file.

DESIGN_JSON         = design_rf128.json
export MACRO        = fakeregfile_128x64
export MACRO_COUNT  = 5
export MACRO_MODEL  = tests/macros/fakeregfile_128x64.sv

FLOORPLAN_SCRIPT = flow/rf128/floorplan.tcl
FLOORPLAN_FILES  = flow/floorplan_lib.tcl flow/rf128/floorplan.tcl flow/east_pins.txt
VARIANT_FLOORPLAN_SETTINGS = MACRO MACRO_COUNT KEEPOUT_WIDTH_UM KEEPOUT_HEIGHT_UM KEEPOUT_CENTRE_X_UM KEEPOUT_CENTRE_Y_UM \
                             PHY_WRITE_STRETCH

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 2:1, sized once from release 1.3's synthesized cells (5,473.3 um2) and the
# five register files (1,404.5 um2) at 52%: 3,012 sites by 301 rows.
export CORE_WIDTH        = 162.648
export CORE_HEIGHT       = 81.270
export CORE_MARGIN       = 2.16

# The monitor's box, release 1.3's in um (641 sites by 128 rows), a third of
# the way in from the west edge and halfway up, from the core's lower left
# corner
export KEEPOUT_WIDTH_UM    = 34.614
export KEEPOUT_HEIGHT_UM   = 34.560
export KEEPOUT_CENTRE_X_UM = 54.216
export KEEPOUT_CENTRE_Y_UM = 40.635

# M8 straps at half release 1.3's pitch. With release 1.3's grid the
# routed sign-off drop was 2.21% on VDD, over the 2.12% of the grade, at the
# PHY write output buffers of the south edge; the placement estimate fell
# from 3.25% and 2.48% to 2.11% and 1.95% with these straps.
export PDN_M8_PITCH        = 5.400
export PDN_M8_SPACING      = 1.100

# PHY and host write pins take release 1.3's stretch from the west end of
# the south and north edges, so that the 644 PHY write pins keep its pitch
# of 89.6 nm; the read pins take the rest.
export PHY_WRITE_STRETCH   = 57.708

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# 8 columns by 4 bands (20.3 x 20.3 um a set). With release 1.3's 7 by 4,
# the pin channel between register files 0 and 1, where no set may go, lay
# 20.9 um from the nearest set; the columns now fall on the channels. The
# two grid points of the column through the middle of the keep-out get no
# set: the sets around the box reach their cells, and with them the spares
# were 1.47% of the logic cells.
export SPARE_COLUMNS     = 8
export SPARE_BANDS       = 4
export SPARE_SKIP        = 10 18

# Placement regions by unit (flow/rf128/guides.tcl), from the unit table
export PLACE_GUIDES      = flow/rf128/guides.tcl
PLACE_GUIDE_INPUTS       = $(BUILD)/units.txt flow/guides_lib.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Post-route hold floor from this layout's gap: the routed extraction read
# hold up to 5.2 ps above sign-off over the endpoints near zero (release
# 1.3's floor assumed 3.3 ps), and sign-off kept +0.6 ps at FF with the
# floor of 7 ps. 2.7 + 5.2 + 1 ps keeps the intended margin.
export HOLD_ECO_FLOOR     = 9
