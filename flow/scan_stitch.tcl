set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
# Eight rows a band. Taller bands make each chain zigzag north and south, and that vertical wiring
# crowded the bank channel at global route.
set band [expr {round(2.16 * $dbu)}]
set core_y1 [[$block getCoreArea] yMax]

# FLOPS BY CLOCK
# A flop of both domains is listed under the smaller one.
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
# North to south in bands, snaking east and west, one domain after the other, so one chain at most
# changes clock. The scan ports are timed against clk_core, so every chain must begin and end on a
# clk_core register: the largest domain (clk_core) gives the order, and the others go into the
# middle of the last chain.
proc snake_key {inst band core_y1} {
  lassign [$inst getLocation] x y
  set row [expr {($core_y1 - $y) / $band}]
  list $row [expr {$row % 2 ? -$x : $x}]
}
set order {}
set others {}
foreach domain [lsort -integer -decreasing -index 0 $domains] {
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne [lindex $domain 1]} continue
    lappend keyed [list {*}[snake_key $inst $band $core_y1] $inst]
  }
  set placed [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  if {$order eq {}} {
    set order $placed
  } else {
    lappend others {*}$placed
  }
}
set last_length [expr {([llength $order] + [llength $others]) / $chain_count}]
if {[llength $others] > $last_length - 2} {
  utl::error FLW 916 "[llength $others] flops of the smaller domains do not fit inside one chain of $last_length."
}
set order [linsert $order [expr {[llength $order] - ($last_length - [llength $others] + 1) / 2}] {*}$others]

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
# Lengths differ by one at most. A synchronizer's first stage may feed only its second stage and a scan
# input, so no run of one clock ends on one, neither at a lockup latch nor at the chain's end. The last
# other flop of the run takes its place.
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [expr {[llength $order] / $chain_count + ($i < [llength $order] % $chain_count)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  set clocks [lmap inst $chain {dict get $clock_of [$inst getName]}]
  for {set end 0} {$end < $length} {incr end} {
    if {$end < $length - 1 && [lindex $clocks $end] eq [lindex $clocks $end+1]} {
      continue
    }
    set last $end
    while {$last >= 0 && [lindex $clocks $last] eq [lindex $clocks $end]
           && [string match *sync_meta* [[lindex $chain $last] getName]]} {
      incr last -1
    }
    if {$last < 0 || [lindex $clocks $last] ne [lindex $clocks $end]} {
      utl::error FLW 915 "Chain $i has a run of synchronizer first stages only, up to [[lindex $chain $end] getName]."
    }
    if {$last != $end} {
      set chain [linsert [lreplace $chain $last $last] $end [lindex $chain $last]]
    }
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

# A buffer inside the core next to a port. The logic moves to the buffer's own net, which is returned.
proc port_buffer {port name} {
  set block [ord::get_db_block]
  set outer [port_net $port]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set buffer [add_cell BUFx4_ASAP7_75t_L $name [list $x $y]]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  return $inner
}

# STITCH
set scan_mode [port_net scan_mode]
set listing [open $::env(SCAN_CHAIN_FILE) w]
puts $listing "# chain position cell kind (the clock of a flop)"
set lockups 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  set from [port_buffer "scan_in\[$i\]" scan_in_buffer_$i]
  set previous {}
  set position 0
  puts $listing "$i [incr position] scan_in\[$i\] port"
  foreach inst $chain {
    set clock [dict get $clock_of [$inst getName]]
    if {$previous ne {} && [dict get $clock_of [$previous getName]] ne $clock} {
      set lockup [add_cell DLLx1_ASAP7_75t_L scan_lockup_$lockups [$previous getLocation]]
      [$lockup findITerm D] connect $from
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set from [output_net $lockup Q]
      puts $listing "$i [incr position] scan_lockup_$lockups lockup"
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
  port_buffer "scan_out\[$i\]" scan_out_buffer_$i
  puts $listing "$i [incr position] scan_out_gate_$i and"
  puts $listing "$i [incr position] scan_out\[$i\] port"
}
close $listing

# SCAN ENABLE PORT
# The placer's port buffering usually gives scan_en its buffer, and the repair builds the tree behind it.
set scan_en_loads [[port_net scan_en] getITerms]
if {[llength $scan_en_loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $scan_en_loads 0] getInst] getMaster] getName]]} {
  port_buffer scan_en scan_en_buffer
}

# The lockup latches and scan_out gates come after the floorplan's supply connections.
global_connect

set lengths [lmap chain $chains {llength $chain}]
utl::info FLW 912 "Scan chains: $chain_count of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches."
