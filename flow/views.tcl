set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

# LIBRARIES
# One corner a session. The SRAMs have a typical view only.
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
set macros [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : "fakeram_256x64 fakeram7_128x64"}]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(VIEWS_DEF)

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner gets the same RC.
# The technology LEF gives the cuts no resistance. Sign-off extracts with the platform's via
# resistances (V9 as V8), so we do too, or port paths come out 3 to 5 ps apart.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/aru_[string tolower $corner].spef

# ABSTRACT AND NETLISTS
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)} {
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/aru.v
  write_verilog -include_pwr_gnd $out/aru_physical.v

  # The supply straps on M8 and M9 are taken out of this session's copy before the abstract, so that
  # the abstract obstructs M1 to M7 over the whole block and the top's grid can cross it. The M9 straps
  # stay as the supply pins. The M8 straps are added back to the abstract as obstructions of their own
  # shapes, so that the top can use M8 between them.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set m8_rects {}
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
          if {$layer eq "M8"} {
            lappend m8_rects [format "%.4f %.4f %.4f %.4f" \
              [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
              [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
          }
        }
        if {$layer in {M8 M9}} { odb::dbSBox_destroy $wire }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $out/aru.lef

  # The M8 obstructions go at the end of the macro's OBS section.
  set stream [open $out/aru.lef]
  set lines [split [read $stream] \n]
  close $stream
  set in_obs 0
  set written {}
  set added 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      lappend written "    LAYER M8 ;"
      foreach rect [lsort -unique $m8_rects] {
        lappend written "      RECT $rect ;"
        incr added
      }
      set in_obs 0
    }
    lappend written $line
  }
  if {$added == 0} {
    error "no M8 strap written into the abstract's obstructions"
  }
  set stream [open $out/aru.lef w]
  puts -nonewline $stream [join $written \n]
  close $stream
  puts "abstract: $added M8 strap shapes added as obstructions"
}
