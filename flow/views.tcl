set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set suffix [string tolower $corner]
set out $::env(VIEWS_DIR)

# LIBRARIES
# One corner a session: with several loaded, write_timing_model gives every view the slow delays.
# The SRAMs have a typical view only, which serves at every corner under the constraints' own derate.
foreach vt {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(VIEWS_DEF)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/aru_$suffix.spef
read_spef $out/aru_$suffix.spef

# CONSTRAINTS
# The copy has no set_driving_cell, because the model would count the port driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name aru_$suffix -cell_name aru $out/aru_$suffix.lib

# ABSTRACT AND NETLISTS
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/aru.v
  write_verilog -include_pwr_gnd $out/aru_physical.v

  # The supply straps on M8 and M9 are taken out of this session's copy before the abstract, so that
  # only M1 to M7 are obstructed and the top's grid can cross the block. The M9 straps stay as the
  # supply pins. The M8 straps are in no view: the top must keep its own M8 over the block clear of them.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} { set via [$wire getBlockVia] }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$wire getTechLayer] getName]
        }
        if {$layer in {M8 M9}} { odb::dbSBox_destroy $wire }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/aru.lef
}
