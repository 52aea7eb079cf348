set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set suffix [expr {$mode eq "func" ? "" : "${mode}_"}][string tolower $corner]
set out $::env(MODELS_DIR)
set spef $::env(VIEWS_SPEF)

# LIBRARIES
# RVT is read for the driving cell that the constraints name.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
set macros [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : "fakeram_256x64 fakeram7_128x64"}]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(VIEWS_DEF)
read_spef $spef

# TIMING MODELS
source [file join [file dirname [info script]] port_model.tcl]
