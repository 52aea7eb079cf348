set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
# Eight rows a band. Taller bands make each chain zigzag north and south, and that vertical wiring
# crowded the bank channel at global route.
set band [expr {round(2.16 * $dbu)}]
set core_y1 [[$block getCoreArea] yMax]

# FLOPS BY CLOCK
# The smaller domain comes first, so one chain at most changes clock.
set domains {}
foreach clock [all_clocks] {
  set names [lmap cell [all_registers -clock $clock -cells] {[sta::sta_to_db_inst $cell] getName}]
  lappend domains [list [llength $names] [get_name $clock] $names]
}
set clock_of {}
foreach domain [lsort -integer -index 0 $domains] {
  foreach name [lindex $domain 2] {
    if {![dict exists $clock_of $name]} {
      dict set clock_of $name [lindex $domain 1]
    }
  }
}

# ORDER BY LOCATION
# North to south in bands, snaking east and west, one domain after the other.
proc snake_key {inst band core_y1} {
  lassign [$inst getLocation] x y
  set row [expr {($core_y1 - $y) / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
set order {}
foreach domain [lsort -integer -index 0 $domains] {
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne [lindex $domain 1]} continue
    lappend keyed [list {*}[snake_key $inst $band $core_y1] $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {[llength $order] != $flop_count} {
  utl::error FLW 911 "[expr {$flop_count - [llength $order]}] scan flops have no clock."
}

# CHAINS
# Lengths differ by one at most. No chain may end on a synchronizer's first stage.
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {[llength $order] / $chain_count + ($i < [llength $order] % $chain_count)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  set last [expr {$length - 1}]
  while {[string match *sync_meta* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last != $length - 1} {
    set end [lindex $chain $last]
    set chain [lreplace $chain $last $last]
    lappend chain $end
  }
  lappend chains $chain
  incr start $length
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# STITCH
set scan_mode [port_net scan_mode]
set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "# chain position cell kind (the clock of a flop)"
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set from [port_net "scan_in\[$i\]"]
  set previous {}
  set position 0
  puts $listing "$i [incr position] scan_in\[$i\] port"
  foreach inst $chain {
    set clock [dict get $clock_of [$inst getName]]
    if {$previous ne {} && [dict get $clock_of [$previous getName]] ne $clock} {
      set lockup [add_cell DLLx1_ASAP7_75t_L scan_lockup_$i [$previous getLocation]]
      [$lockup findITerm D] connect $from
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set from [output_net $lockup Q]
      puts $listing "$i [incr position] scan_lockup_$i lockup"
      incr lockups
    }
    [$inst findITerm SI] connect $from
    puts $listing "$i [incr position] [string map {\\ {}} [$inst getName]] $clock"
    set from [output_net $inst QN]
    set previous $inst
  }

  # The gate holds scan_out low outside test mode. It replaces the tie cell of the netlist.
  set out [port_net "scan_out\[$i\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [lmap other [$tie getITerms] {expr {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" ? 1 : [continue]}}]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set gate [add_cell AND2x2_ASAP7_75t_L scan_out_gate_$i [$previous getLocation]]
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $out
  puts $listing "$i [incr position] scan_out_gate_$i and"
  puts $listing "$i [incr position] scan_out\[$i\] port"
}
close $listing

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 912 "Scan chains: $chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches."
