# ----------------------------------------------------------------------------
# eco_load.tcl: routed ECO layout into a stage database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)

write_db $::env(RESULTS_DIR)/eco.odb
