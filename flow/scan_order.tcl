set block [ord::get_db_block]

# FLOPS BY CLOCK
# As in the stitch, a flop of both domains is listed under the smaller one.
set domains {}
foreach clock [all_clocks] {
  set names [lmap cell [all_registers -clock $clock -cells] {[sta::sta_to_db_inst $cell] getName}]
  lappend domains [list [llength $names] [get_name $clock] $names]
}
set ::clock_of {}
set ::leaf_arrivals {}
foreach domain [lsort -integer -index 0 $domains] {
  foreach name [lindex $domain 2] {
    if {![dict exists $::clock_of $name]} {
      dict set ::clock_of $name [lindex $domain 1]
    }
  }
}

# CHAINS
# Each chain is traced from its scan_in port along the SI pins, through lockup latches, to its
# scan_out gate. The repair may have buffered the nets from a port or a lockup latch, which keep
# their place, but not those between two flops, which are reordered.
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match scan_lockup_* $name])
        || ($pin eq "A" && [string match scan_out_gate_* $name])} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc past_buffers {net} {
  for {set buffers 0} {[scan_load $net] eq "" && $buffers < 8} {incr buffers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm Y] getNet]
        break
      }
    }
  }
  return $net
}

# Buffers below a net that drive nothing are deleted, with their nets.
proc remove_idle_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} {
      remove_idle_buffers $out
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
      }
    }
  }
}

set ::scan_buffers_removed 0
set chains {}
set starts {}
set lockup_nets {}
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
  set net [past_buffers [[$block findBTerm "scan_in\[$i\]"] getNet]]
  lappend starts $net
  set chain {}
  while {1} {
    set inst [scan_load $net]
    if {$inst eq ""} {
      utl::error FLW 925 "Scan chain $i breaks at net [$net getName]."
    }
    lappend chain $inst
    if {[string match scan_out_gate_* [$inst getName]]} {
      break
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [past_buffers [[$inst findITerm Q] getNet]]
      dict set lockup_nets [$inst getName] $net
    } else {
      set net [[$inst findITerm QN] getNet]
      if {[scan_load $net] eq ""} {
        set net [past_buffers $net]
        set next [scan_load $net]
        if {$next ne "" && [string match SDFH* [[$next getMaster] getName]]} {
          # Design repair buffered this shift path. Its next flop may change, so the buffers go:
          # the SI pin hangs on the flop's own output again, and buffers left driving nothing are
          # deleted.
          set own [[$inst findITerm QN] getNet]
          set si [$next findITerm SI]
          $si disconnect
          $si connect $own
          remove_idle_buffers $own
          set net $own
          incr ::scan_buffers_removed
        }
      }
    }
  }
  lappend chains $chain
}

# ORDER BY CLOCK LEAF
# Flops that share a leaf of the tree follow one another, so that few shift paths cross between
# leaves and need hold buffers. The leaves keep the order in which the stitch first met them, and
# the ends of each run between lockups stay where they are.
#
# With SCAN_ORDER_BY_ARRIVAL = 1 (the constraints already read on the built tree), the leaves of a
# run follow one another from the latest clock arrival at the fast corner to the earliest, so that a
# shift path between two leaves is launched no earlier than it is captured. Arrivals count in steps
# of SCAN_ORDER_STEP ps, and leaves within one step keep the stitch's order, which follows placement.
proc leaf_arrival {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::leaf_arrivals $net]} {
    set clock [dict get $::clock_of [$inst getName]]
    set pin [get_pins [$inst getName]/CLK]
    dict set ::leaf_arrivals $net [lindex [dict values [clock_arrivals $clock $pin fast]] 0]
  }
  dict get $::leaf_arrivals $net
}

proc leaf_order {run} {
  set groups {}
  foreach inst [lrange $run 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keys [dict keys $groups]
  if {[info exists ::env(SCAN_ORDER_BY_ARRIVAL)] && $::env(SCAN_ORDER_BY_ARRIVAL) == 1} {
    set step $::env(SCAN_ORDER_STEP)
    set keyed [lmap key $keys {
      list $key [expr {int(floor([leaf_arrival [lindex [dict get $groups $key] 0]] / $step))}]
    }]
    set keys [lmap pair [lsort -integer -decreasing -index 1 $keyed] { lindex $pair 0 }]
  }
  list [lindex $run 0] {*}[concat {*}[lmap key $keys { dict get $groups $key }]] [lindex $run end]
}

# A synchronizer's first stage may not end a run, where it would feed a lockup latch or scan_out. The
# last other flop of the run takes its place.
proc end_off_sync {run} {
  set last [expr {[llength $run] - 1}]
  while {$last >= 0 && [string match *sync_meta* [[lindex $run $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 927 "A run of synchronizer first stages only ends at [[lindex $run end] getName]."
  }
  linsert [lreplace $run $last $last] end [lindex $run $last]
}

proc leaf_changes {chain} {
  set changes 0
  set previous ""
  foreach inst $chain {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      set previous ""
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    incr changes [expr {$previous ne "" && $leaf ne $previous}]
    set previous $leaf
  }
  return $changes
}

set before 0
set after 0
set ordered {}
foreach chain $chains {
  incr before [leaf_changes $chain]
  set result {}
  set run {}
  foreach inst $chain {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend run $inst
      continue
    }
    if {[llength $run] > 3} {
      set run [leaf_order $run]
    }
    lappend result {*}[end_off_sync $run] $inst
    set run {}
  }
  incr after [leaf_changes $result]
  lappend ordered $result
}

# RESTITCH
foreach chain $ordered {
  foreach inst $chain {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] disconnect
    }
  }
}
for {set i 0} {$i < [llength $ordered]} {incr i} {
  set from [lindex $starts $i]
  foreach inst [lindex $ordered $i] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      [$inst findITerm SI] connect $from
      set from [[$inst findITerm QN] getNet]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
      set from [dict get $lockup_nets [$inst getName]]
    }
  }
}

# LISTING
# The stitch's own listing stays, since it describes the placed layout.
set listing [open $::env(SCAN_ORDER_FILE) w]
puts $listing "# chain position cell kind (the clock of a flop)"
for {set i 0} {$i < [llength $ordered]} {incr i} {
  set position 0
  puts $listing "$i [incr position] scan_in\[$i\] port"
  foreach inst [lindex $ordered $i] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      puts $listing "$i [incr position] [string map {\\ {}} $name] [dict get $::clock_of $name]"
    } elseif {[string match scan_lockup_* $name]} {
      puts $listing "$i [incr position] $name lockup"
    } else {
      puts $listing "$i [incr position] $name and"
    }
  }
  puts $listing "$i [incr position] scan_out\[$i\] port"
}
close $listing
utl::info FLW 926 "Scan chains ordered by clock leaf: $after changes of leaf between neighbours, $before before;\
  $::scan_buffers_removed buffered shift paths unbuffered."
