# ----------------------------------------------------------------------------
# power_libraries.tcl: kit views of every Vt flavour at one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/$::env(MACRO).lef

foreach vt {LVT RVT SLVT SRAM} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$::env(POWER_CORNER)_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/$::env(MACRO).lib
