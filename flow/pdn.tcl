# ----------------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to M9 supply pins
# ----------------------------------------------------------------------------

set stage_input floorplan
source flow/open.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lower straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513

# Upper straps, the M9 ones being the block's supply pins. M8 runs along M6,
# so each M8 strap sits between the M6 straps of the other net, or the
# stacked vias from M5 are blocked: the pitch is a multiple of the M6 pitch,
# and VSS and VDD lie in successive M6 periods. At a pitch of 21.6 um the
# static drop estimate at placement was 9.8%, at 10.8 um 1.5%.
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing $::env(PDN_M8_SPACING) -pitch $::env(PDN_M8_PITCH) -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing $::env(PDN_M9_SPACING) -pitch $::env(PDN_M9_PITCH) -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts of the M5 to M8 stacks at 0.078 um and of M8 to M9 at 0.114 um: the
# default via arrays break the V6 and V8 spacing rules of the kit's deck.
# A stack under a full M8 strap takes 20 rows of cuts, whose M6 pad (1.5 um)
# breaks the deck's 0.64 um width limit of M6 (M6.W.2), and whose V6 and V7
# rows differ in count, which leaves V7 without its M7 enclosure
# (V7.M7.EN.1). Six rows keep the pad at 0.44 um and the rows alike.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run across on M4, so M5 straps over each SRAM join
# them to the core M6 and M8 straps. Without the stacks to M8 the SRAM
# current crossed M6 from the next core strap, and the worst drop, at the
# SRAMs, was 6.5% against 1.5% with them. The core straps run on to the
# SRAM's top and bottom edges, so that the rails of the rows next to it get
# their vias.
set halo [list $::env(MACRO_HALO_X) 0 $::env(MACRO_HALO_X) 0]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO) -halo $halo -grid_over_boundary

add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.000
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/pdn.odb
