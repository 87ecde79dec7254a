# Parasitics of a placed level from placement estimates, as SPEF, for flat
# timing before routing

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}

foreach flavour {RVT LVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

read_def $::env(DEF)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimated parasitics of [llength [get_nets *]] nets: $::env(SPEF)"
