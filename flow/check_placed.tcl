source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set failures 0

proc report_check {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "CHECK PASS $name"
    return
  }
  incr failures
  set shown [lrange $problems 0 4]
  if {[llength $problems] > 5} {
    lappend shown "and [expr {[llength $problems] - 5}] more"
  }
  puts "CHECK FAIL $name: [llength $problems]: [join $shown {; }]"
}

# CHECKED LOOKUPS
# To the timer a name that matches nothing is only a warning, and a list of patterns passes when one
# of them matches. So each pattern is looked up again on its own, and a miss fails the check.
# Lookups with -quiet may match nothing.
set unmatched {}
set lookup_options {-hsc -filter -of_objects}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list @command@ $command] {
    global unmatched lookup_options
    set result [unchecked_@command@ {*}$args]
    if {"-quiet" in $args} {
      return $result
    }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in $lookup_options} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {[llength $patterns] == 0 && [llength $result] == 0} {
      lappend unmatched "@command@ $args"
    }
    foreach pattern $patterns {
      if {[llength [unchecked_@command@ -quiet {*}$options $pattern]] == 0} {
        lappend unmatched "@command@ $pattern"
      }
    }
    return $result
  }]
}

# INPUTS BOUNDED WITHOUT AN INPUT DELAY
# An input that carries no data in a mode, such as scan_in in func, may be bounded by set_max_delay
# alone, like an asynchronous input. check_setup then lists the port as missing set_input_delay and the
# pins it reaches as unconstrained endpoints, since no clocked arrival reaches them. Such a port or pin
# is taken off the lists only where timing paths start (or end) there and every one of them is held by
# a set_max_delay bound; one with an unconstrained path, or with no path at all, stays on the list.
proc bounded {direction object} {
  set ends [find_timing_paths $direction $object -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 0
  }
  foreach end $ends {
    if {[$end is_unconstrained] || ![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# check_setup's report: a heading line for each kind of problem, then its objects indented.
# Spare flops (CHECK_SPARES, a prefix of instance names) have their clock on a tie cell until a
# change uses them, so their clock pins are taken off the unclocked list. The timer's notes on the
# kit's Liberty views (STA-1122, an arc that a view lacks) are not constraint problems.
proc unbounded_problems {lines} {
  set kept {}
  set section other
  set spares [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
  foreach line $lines {
    if {[string match {\[WARNING STA-1122\]*} $line]} {
      continue
    }
    if {![string match {[ \t]*} $line]} {
      set heading $line
      set heading_kept 0
      if {[regexp {input ports missing set_input_delay} $line]} {
        set section input
      } elseif {[regexp {unconstrained endpoints} $line]} {
        set section endpoint
      } elseif {$spares ne "" && [regexp {unclocked register/latch pins} $line]} {
        set section unclocked
      } else {
        set section other
        lappend kept $line
      }
      continue
    }
    set name [string trim $line]
    if {$section eq "input" && [bounded -from [get_ports $name]]} {
      puts "bounded by set_max_delay alone: port $name"
      continue
    }
    if {$section eq "unclocked" && [string match ${spares}* $name]} {
      puts "spare, clock tied until used: $name"
      continue
    }
    if {$section eq "endpoint" && [bounded -to [get_pins $name]]} {
      puts "bounded by set_max_delay alone: endpoint $name"
      continue
    }
    if {$section ne "other" && !$heading_kept} {
      lappend kept $heading
      set heading_kept 1
    }
    lappend kept $line
  }
  return $kept
}

# CONSTRAINTS, MODE BY MODE
# The first file replaces the flow's constraints in the flow's scenes. A later mode has no scene
# until it is given one for each corner, and the timer skips a mode without one.
set first_mode 1
foreach sdc $::env(CHECK_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  set unmatched {}
  if {[catch {read_sdc -mode $mode $sdc} message]} {
    lappend unmatched "read_sdc: $message"
  }
  report_check "$mode lookups" [lsort -unique $unmatched]

  if {!$first_mode} {
    foreach corner $::env(CORNERS) {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set first_mode 0

  set_mode $mode
  set setup_report $::env(OBJECTS_DIR)/check_setup_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
    -multiple_clock -loops -generated_clocks > $setup_report
  set stream [open $setup_report]
  set lines [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
  close $stream
  report_check "$mode setup (unconstrained endpoints, unclocked registers)" [unbounded_problems $lines]
}

# STANDARD CELLS
set problems {}
if {[catch {check_placement -verbose} message]} {
  lappend problems $message
}
report_check "legal placement" $problems

# MACROS
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}

set unplaced {}
set outside {}
set off_grid {}
foreach macro $macros {
  set name [$macro getName]
  if {![$macro isPlaced]} {
    lappend unplaced "$name [$macro getPlacementStatus]"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "$name at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set x [$box xMin]
  set y [$box yMin]
  if {$x % $manufacturing_grid || $y % $manufacturing_grid
      || ($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend off_grid "$name at $x $y"
  }
}
report_check "macros placed ([llength $macros] macros)" $unplaced
report_check "macros inside the core" $outside
report_check "macros on the manufacturing, site and row grid" $off_grid

# One pass over the instances, each compared with every placed macro.
set placed_macros [lmap macro $macros {expr {[$macro isPlaced] ? $macro : [continue]}}]
set overlaps {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $placed_macros {
    if {$macro eq $inst} {
      continue
    }
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax]
        && [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
      lappend overlaps "[$inst getName] on [$macro getName]"
    }
  }
}
report_check "macros overlap nothing" $overlaps

# SUPPLIES
set supply_net {POWER VDD GROUND VSS}
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {![dict exists $supply_net $type]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $type]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "supply pins on VDD and VSS" $unconnected

foreach net {VDD VSS} {
  set problems {}
  if {[catch {check_power_grid -net $net -error_file $::env(OBJECTS_DIR)/power_grid_$net.rpt} message]} {
    lappend problems $message
  } elseif {$message != 1} {
    lappend problems "unconnected shapes or instances, see power_grid_$net.rpt"
  }
  report_check "power grid $net" $problems
}

if {$failures > 0} {
  puts "CHECK FAILED: $failures checks"
  exit 1
}
puts "CHECK PASSED"
