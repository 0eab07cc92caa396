# ----------------------------------------------------------------------------
# open.tcl: load a stage database for timing
# ----------------------------------------------------------------------------

# Stages from the clock tree on time setup at SS and hold at FF together.
if {[info exists corners]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(RESULTS_DIR)/$stage_input.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/port_reference.tcl

set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
