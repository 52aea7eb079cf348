set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/4_clock_tree.rpt

# Nets below a clock net, each with its count of inversions, through the tree's buffers and inverters.
proc tree_nets {root_net} {
  set found {}
  set queue [list $root_net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inversions]
    dict set found $net $inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName] -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$inversions + ($kind eq "INV")}]
        }
      }
    }
  }
  return $found
}

proc clock_arrivals {clock pins corner} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of a clock, the macros' clock pins left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# The SRAM clock pins, set aside before the tree (flow/cts_prepare.tcl), get the planned early feed.
source [file join [file dirname [info script]] clock_plan.tcl]

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS ON THE BUILT TREE
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement

set out [open $report_file w]
puts $out "BEFORE REPAIR"
close $out
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TIMING AFTER REPAIR
set out [open $report_file a]
puts $out "\nAFTER REPAIR"
close $out
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end >> $report_file
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end >> $report_file
}
report_clock_skew -digits 1 >> $report_file
report_clock_latency -digits 1 >> $report_file

# TREE
# Register latency per clock and corner, gated branches against the registers on the tree itself,
# and the port registers against the mean, as sign-off measures them (macros left out).
set data_ports [get_ports {in_* out_* ahb_*}]
set port_registers {}
foreach pin [concat [get_fanout -from $data_ports -endpoints_only] [get_fanin -to $data_ports -startpoints_only]] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  dict set port_registers [get_full_name $cell] $cell
}
set port_registers [dict values $port_registers]

set ungated_nets {}
foreach clock {clk_core clk_fab} {
  dict for {net inversions} [tree_nets [$block findNet $clock]] {
    dict set ungated_nets [$net getName] 1
  }
}

set out [open $report_file a]
set core [$block getCoreArea]
puts $out "\ncore centre [format {%.1f %.1f} [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]] um"
foreach name {clk_core_root clkbuf_0_clk_core clkbuf_0_clk_core_root_net clkbuf_0_clk_fab} {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lassign [$inst getLocation] x y
    puts $out "$name ([[$inst getMaster] getName]) at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um"
  }
}

set worst_port 0.0
foreach corner {slow fast} {
  puts $out "\nCORNER $corner"
  foreach clock {clk_core clk_fab} {
    set pins [register_clock_pins $clock]
    set arrivals [clock_arrivals $clock $pins $corner]
    set times [dict values $arrivals]
    set average [mean $times]
    puts $out "$clock: [llength $times] register clock pins, latency [format %.1f [tcl::mathfunc::min {*}$times]] to [format %.1f [tcl::mathfunc::max {*}$times]], mean [format %.1f $average] ps"

    set gated {}
    set ungated {}
    dict for {name time} $arrivals {
      if {[dict exists $ungated_nets [get_full_name [get_nets -of_objects [get_pins $name]]]]} {
        lappend ungated $time
      } else {
        lappend gated $time
      }
    }
    if {[llength $gated] > 0 && [llength $ungated] > 0} {
      puts $out "  gated [llength $gated], mean [format %.1f [mean $gated]] ps; ungated [llength $ungated], mean [format %.1f [mean $ungated]] ps"
    }

    set offsets {}
    foreach cell $port_registers {
      set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      if {[llength $pin] == 1 && [dict exists $arrivals [get_full_name $pin]]} {
        lappend offsets [list [expr {abs([dict get $arrivals [get_full_name $pin]] - $average)}] [get_full_name $pin]]
      }
    }
    if {[llength $offsets] > 0} {
      lassign [lindex [lsort -real -decreasing -index 0 $offsets] 0] farthest name
      puts $out "  [llength $offsets] port registers, farthest [format %.1f $farthest] ps from the mean ($name)"
      set worst_port [expr {max($worst_port, $farthest)}]
    }
  }
  foreach {iterm net_name} $::sram_clock_pins {
    set pin [sta::db_to_sta_pin $iterm]
    set arrivals [clock_arrivals clk_core $pin $corner]
    set name [expr {[dict get $::sram_clock_counts [$iterm getInst]] == 1 ?
                    [get_full_name [get_cells -of_objects $pin]] : [get_full_name $pin]}]
    puts $out "  $name clock [format %.1f [lindex [dict values $arrivals] 0]] ps"
  }
}
close $out

set port_skew $::env(PORT_REGISTER_SKEW)
if {$worst_port > $port_skew} {
  utl::error FLW 923 "A port register sits [format %.1f $worst_port] ps from its clock's mean arrival (limit $port_skew ps)."
} else {
  utl::info FLW 924 "Port registers within [format %.1f $worst_port] ps of their clock's mean arrival."
}
