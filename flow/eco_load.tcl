# ----------------------------------------------------------------------------
# eco_load.tcl: routed ECO layout into a stage database
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)

# The supply rules of the power grid stage, which a DEF does not carry, so
# that later cells join the rails and the DEF keeps its wildcard connection
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(ECO_ODB)
