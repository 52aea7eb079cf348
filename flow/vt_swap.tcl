# THRESHOLD VOLTAGE SWAP BY SLACK
# Sourced by the final stage (flow/final.tcl) on the routed and filled layout where VT_SWAP is 1.
# Each standard cell off the clock network moves to a higher threshold voltage (SLVT to LVT, then
# LVT to RVT) where its slack allows: cells are swapped in steps of falling slack, and after each
# step every cell on a path that then misses the setup margin at the slow corner, or that drives a
# net that breaks a slew limit, is swapped back. A slower cell only adds to hold slack, which is
# checked at the end. The cells
# keep their footprint, so no wire changes. Parasitics are extracted from the wires with the cut
# resistances that sign-off uses.
set block [ord::get_db_block]
set ::setup_margin $::env(VT_SWAP_SETUP_MARGIN)
set setup_margin $::setup_margin

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Read back from a SPEF, as the final report does, so that the couplings count as grounded capacitance.
write_spef $::env(RESULTS_DIR)/6_vt_swap.spef
read_spef $::env(RESULTS_DIR)/6_vt_swap.spef
# The final stage reads its constraints before it propagates the clocks.
set_propagated_clock [all_clocks]

proc vt_leakage_summary {when} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  utl::info FLW 960 "Threshold voltages $when: [join [lmap {k v} $counts {format "%s %d" $k $v}] {, }];\
    worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold\
    [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps."
}

# Candidates: standard cells with an output pin on a signal net; the clock network, clock gates,
# tie cells, fill, taps and macros stay as they are, and so do the instances that VT_SWAP_KEEP names
# (the synchronizer flops of the 1.125 GHz grade, whose resolution time follows their threshold).
proc vt_candidates {} {
  set found {}
  set keep [expr {[info exists ::env(VT_SWAP_KEEP)] ? $::env(VT_SWAP_KEEP) : {}}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![regexp {_ASAP7_75t_(SL|L)$} $name]
        || [regexp {^(ICG|TIE|TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set instance [string map {\\ {}} [$inst getName]]
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern $instance]} { set kept 1 }
    }
    if {$kept} { continue }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      lappend found $inst
    }
  }
  return $found
}

proc vt_next {name} {
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next]} {
    return $next
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next]} {
    return $next
  }
  return ""
}

# Worst setup slack over the output pins of an instance (seconds; a large value if untimed).
proc vt_slack {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack * 1e-12 < $worst} {
          set worst [expr {$slack * 1e-12}]
        }
      }
    }
  }
  return $worst
}

# Drivers of the nets whose pins break a slew limit.
proc vt_slew_drivers {} {
  set found {}
  if {[sta::max_slew_violation_count] == 0} {
    return $found
  }
  with_output_to_variable text { report_check_types -max_slew -violators }
  foreach line [split $text \n] {
    set word [lindex $line 0]
    set pin [get_pins -quiet $word]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set found [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] 1
    }
  }
  return [dict keys $found]
}

# The instances on the worst paths to every endpoint that misses a margin.
proc vt_failing_instances {} {
  set found {}
  foreach {kind margin} [list max [expr {$::setup_margin * 1e-12}]] {
    if {[sta::worst_slack_cmd $kind] >= $margin} {
      continue
    }
    # find_timing_paths takes the constraints' time unit (ps); the worst slack comes in seconds.
    foreach path_end [sta::find_timing_paths -path_delay $kind -slack_max [expr {$margin * 1e12}] -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach point [[$path_end path] pins] {
        if {![$point is_top_level_port]} {
          dict set found [[sta::sta_to_db_inst [$point instance]] getName] 1
        }
      }
    }
  }
  foreach name [vt_slew_drivers] {
    dict set found $name 1
  }
  return [dict keys $found]
}

vt_leakage_summary before
# A routed layout with less slack than the margin keeps what it has: the swap never makes the worst
# path worse.
set routed_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$routed_worst < $::setup_margin} {
  set ::setup_margin [expr {max(0.0, floor($routed_worst * 10) / 10)}]
  set setup_margin $::setup_margin
  utl::info FLW 963 "Setup margin of the swap lowered to the routed layout's [format %.1f $::setup_margin] ps."
}
set swapped {}
foreach step {SL L} {
  foreach threshold $::env(VT_SWAP_STEPS) {
    # Slacks are read for all cells first, since each swap makes the timer update.
    set chosen {}
    foreach inst [vt_candidates] {
      set master [$inst getMaster]
      if {![string match *_ASAP7_75t_$step [$master getName]] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set target [[ord::get_db] findMaster [vt_next [$master getName]]]
      if {$target ne "NULL" && [vt_slack $inst] >= $threshold * 1e-12} {
        lappend chosen $inst $master $target
      }
    }
    set moved 0
    foreach {inst master target} $chosen {
      dict set swapped [$inst getName] [$master getName]
      $inst swapMaster $target
      incr moved
    }
    # Swap back what a miss runs through, until no path misses.
    set back 0
    set failing 1
    for {set round 0} {$round < 30} {incr round} {
      set undo {}
      foreach name [vt_failing_instances] {
        if {[dict exists $swapped $name] && [dict get $swapped $name] ne ""} {
          lappend undo $name
        }
      }
      if {[llength $undo] == 0} {
        set failing [expr {[sta::worst_slack_cmd max] < $::setup_margin * 1e-12}]
        break
      }
      foreach name $undo {
        set inst [$block findInst $name]
        $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
        # A cell swapped back is not tried again.
        dict set swapped $name ""
        incr back
      }
    }
    # A step whose misses do not clear is taken back whole.
    if {$failing && [sta::worst_slack_cmd max] < $::setup_margin * 1e-12} {
      foreach {inst master target} $chosen {
        if {[dict get $swapped [$inst getName]] ne ""} {
          $inst swapMaster $master
          dict set swapped [$inst getName] ""
          incr back
        }
      }
    }
    utl::info FLW 961 "$step cells with over $threshold ps of setup slack: $moved swapped up, $back swapped back."
  }
}
vt_leakage_summary after
if {[sta::worst_slack_cmd max] < $setup_margin * 1e-12} {
  utl::error FLW 962 "The threshold swap left setup under its margin."
}
