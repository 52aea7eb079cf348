source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_base.odb 6_0_eco_base.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set ::touched {}
set ::added {}
set ::removed {}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no cell $name in the database."
  }
  return $inst
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# RELEASE CELLS
# Their placement status is kept to be restored after the new cells are legalized.
set release_status {}
set release_place {}
foreach inst [$block getInsts] {
  dict set release_status $inst [$inst getPlacementStatus]
  dict set release_place $inst [$inst getLocation]
}
set release_count [dict size $release_status]

# FILL
# Fill comes out to make room and goes back in after the timing round, with the same names where
# the gaps are unchanged.
remove_fillers

# GLOBAL ROUTE
# The layers and their adjustments of the flow's global route, and the journal of the changed nets.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# CHANGE LIST
proc change_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set net [[find_cell $name] findITerm $pin]
      set net [$net getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: no net for $reference."
  }
  return $net
}

proc add_cell {name master pins} {
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    utl::error FLW 982 "ECO: no master $master."
  }
  set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "ECO: cell $name exists already."
  }
  dict for {pin reference} $pins {
    set net [change_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

# A new register is made the scan flop of its drive and threshold, as the flow's scan swap does.
set ::registers {}
proc add_register {name master clock pins} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    utl::error FLW 984 "ECO: register $name is a $master, which has no scan twin."
  }
  set inst [add_cell $name SDFHx${drive}_ASAP7_75t_$vt $pins]
  lappend ::registers [list $inst $clock]
}

proc add_gate {name master pins} {
  add_cell $name $master $pins
}

proc reconnect {name pin reference} {
  set iterm [[find_cell $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [change_net $reference]
  $iterm connect $net
  touch $net
}

# A cell to remove goes once the cells are added and the pins reconnected, so that the change
# list may name the nets at its pins.
proc remove_cell {name} {
  lappend ::removals $name
}
set ::removals {}
source $::env(ECO_CHANGE)

proc destroy_cell {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
      lappend nets $net
    }
  }
  lappend ::removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

foreach name $::removals {
  destroy_cell [find_cell $name]
}

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean place of the cells it connects to, new cells by their own
# starting place, in a few rounds. Nets of more than 32 pins (scan enable, clocks) pull nothing.
set target {}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $::added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $target $other_inst]} {
          lassign [dict get $target $other_inst] x y
        } elseif {[dict exists $release_status $other_inst]} {
          lassign [center $other_inst] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $::added {
  if {![dict exists $target $inst]} {
    utl::error FLW 985 "ECO: [$inst getName] connects to no placed cell."
  }
  lassign [dict get $target $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# LOAD ISOLATION
# A release net that new cells read more than 10 um from its driver gets a buffer beside the
# driver, which alone drives the new loads. Without it the new wire lands on the release's paths:
# the write rotator's select into bank 7 lost 120 ps to one such tap.
set isolation_reach [expr {10 * [$block getDbUnitsPerMicron]}]
set tapped {}
foreach inst $::added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [string match eco13_* [$net getName]]} {
      continue
    }
    dict lappend tapped $net $iterm
  }
}
set isolated 0
dict for {net iterms} $tapped {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [center [$iterm getInst]]
    }
  }
  if {$driver eq {}} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq {}} {
    utl::error FLW 993 "ECO: net [$net getName] has no driver."
  }
  set reach 0
  foreach iterm $iterms {
    set reach [expr {max($reach, [distance $driver [center [$iterm getInst]]])}]
  }
  if {$reach <= $isolation_reach} {
    continue
  }
  incr isolated
  set name eco13_isolate_$isolated
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  touch $net
  touch $output
  $buffer setLocation [expr {[lindex $driver 0] - [[$buffer getMaster] getWidth] / 2}] \
    [expr {[lindex $driver 1] - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
}
utl::info FLW 994 "ECO: $isolated release nets read from afar, each given a buffer beside its driver."

# CLOCK LEAVES
# A new register hangs on the nearest leaf of its clock's tree that no clock gate drives: the nets
# reached from the clock port through buffers and inverters alone that drive register clock pins.
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [center $inst]
      }
    }
    if {[llength $sinks] > 0} {
      set sum_x 0
      set sum_y 0
      foreach point $sinks {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend leaves [list $net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    }
  }
  return $leaves
}

set leaves {}
foreach clock {clk_core clk_fab} {
  dict set leaves $clock [clock_leaves $clock]
  utl::info FLW 986 "ECO: $clock has [llength [dict get $leaves $clock]] ungated leaf nets."
}

# SCAN ENABLE
# From the nearest scan flop of the release, whose enable net is a leaf of the scan_en tree.
set release_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $release_status $inst]} {
    lappend release_flops [list $inst [center $inst]]
  }
}

foreach item $::registers {
  lassign $item inst clock
  set place [center $inst]
  set best {}
  foreach leaf [dict get $leaves $clock] {
    set length [distance $place [lrange $leaf 1 2]]
    if {$best eq {} || $length < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $length]
    }
  }
  if {$best eq {}} {
    utl::error FLW 987 "ECO: $clock has no leaf for [$inst getName]."
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  touch [lindex $best 0]
  set nearest {}
  foreach flop $release_flops {
    set length [distance $place [lindex $flop 1]]
    if {$nearest eq {} || $length < [lindex $nearest 1]} {
      set nearest [list [lindex $flop 0] $length]
    }
  }
  set enable [[[lindex $nearest 0] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
}

# SCAN CHAINS OF THE RELEASE
# The chain file lists each chain from its scan input to its scan output: flops with their clock,
# lockup latches, the output gate.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

set chains {}
set listing [open $::env(ECO_BASE_CHAINS)]
while {[gets $listing line] >= 0} {
  if {[string match #* $line] || [llength $line] != 4} {
    continue
  }
  lassign $line chain position name kind
  if {$kind eq "port"} {
    continue
  }
  dict lappend chains $chain [list [find_cell [database_name $name]] $kind]
}
close $listing
set chain_count [dict size $chains]

# Each link: the element before each element, and the net that starts each chain.
set before {}
set starts {}
dict for {chain elements} $chains {
  set previous "start $chain"
  dict set starts $chain [[[lindex $elements 0 0] findITerm SI] getNet]
  foreach element $elements {
    dict set before [lindex $element 0] $previous
    set previous [lindex $element 0]
  }
}

# NEW FLOPS INTO THE CHAINS
# Each new flop goes between the two neighbouring flops of its clock, in any chain, where it adds
# the least wire. Only chain runs of the same clock take it, so no lockup latch is added.
set places {}
dict for {chain elements} $chains {
  foreach element $elements {
    dict set places [lindex $element 0] [center [lindex $element 0]]
  }
}
foreach item $::registers {
  lassign $item inst clock
  set place [center $inst]
  dict set places $inst $place
  set best {}
  dict for {chain elements} $chains {
    for {set i 0} {$i < [llength $elements] - 1} {incr i} {
      if {[lindex $elements $i 1] ne $clock || [lindex $elements $i+1 1] ne $clock} {
        continue
      }
      set a [dict get $places [lindex $elements $i 0]]
      set b [dict get $places [lindex $elements $i+1 0]]
      set cost [expr {[distance $a $place] + [distance $place $b] - [distance $a $b]}]
      if {$best eq {} || $cost < [lindex $best 2]} {
        set best [list $chain $i $cost]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 988 "ECO: no chain runs on $clock for [$inst getName]."
  }
  lassign $best chain i
  dict set chains $chain [linsert [dict get $chains $chain] $i+1 [list $inst $clock]]
}

# LENGTHS
# The chains follow one another in the stitch's order, so lengths are evened by moving the
# boundaries between neighbouring chains, the least in all, each chain keeping base or base + 1
# flops. Flops and latches keep their order.
set order {}
set counts {}
dict for {chain elements} $chains {
  set flops 0
  foreach element $elements {
    if {[lindex $element 1] ne "and"} {
      lappend order $element
    }
    if {[lindex $element 1] ni {and lockup}} {
      incr flops
    }
  }
  lappend counts $flops
}
set total [tcl::mathop::+ {*}$counts]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]

# Boundaries by dynamic programming over the chains, with the count of longer chains so far.
set cost [dict create 0 0]
set choice {}
set old_boundary 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  incr old_boundary [lindex $counts $chain]
  set next {}
  dict for {used so_far} $cost {
    foreach longer {0 1} {
      set now [expr {$used + $longer}]
      if {$now > $extra} {
        continue
      }
      set boundary [expr {($chain + 1) * $base + $now}]
      set value [expr {$so_far + abs($boundary - $old_boundary)}]
      if {![dict exists $next $now] || $value < [dict get $next $now]} {
        dict set next $now $value
        dict set choice $chain $now $used
      }
    }
  }
  set cost $next
}
set used $extra
set lengths {}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  set previous [dict get $choice $chain $used]
  set lengths [linsert $lengths 0 [expr {$base + $used - $previous}]]
  set used $previous
}

# Split the order again. A chain must not end on a synchronizer's first stage: the last other flop
# of the chain takes its place.
set gates {}
dict for {chain elements} $chains {
  dict set gates $chain [lindex $elements end]
}
set new_chains {}
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_elements {}
  set flops 0
  while {$flops < [lindex $lengths $chain]} {
    set element [lindex $order $index]
    lappend chain_elements $element
    if {[lindex $element 1] ne "lockup"} {
      incr flops
    }
    incr index
  }
  if {[lindex $chain_elements 0 1] ne "clk_core" || [lindex $chain_elements end 1] ne "clk_core"} {
    utl::error FLW 989 "ECO: chain $chain would not begin and end on clk_core flops."
  }
  set last [expr {[llength $chain_elements] - 1}]
  while {$last >= 0 && [string match *sync_meta* [[lindex $chain_elements $last 0] getName]]} {
    incr last -1
  }
  if {$last != [llength $chain_elements] - 1} {
    set chain_elements [linsert [lreplace $chain_elements $last $last] end [lindex $chain_elements $last]]
  }
  lappend chain_elements [dict get $gates $chain]
  dict set new_chains $chain $chain_elements
}

# RESTITCH
# Only links that changed are made again: the scan input of an element moves to the output of
# its new predecessor. Buffers left driving nothing on the old link go.
proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
  }
}

proc scan_pin {inst} {
  foreach pin {SI D A} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
}

proc drop_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    destroy_cell $driver
    set net $input
  }
}

set relinks {}
dict for {chain elements} $new_chains {
  set previous "start $chain"
  set from [dict get $starts $chain]
  foreach element $elements {
    set inst [lindex $element 0]
    if {![dict exists $before $inst] || [dict get $before $inst] ne $previous} {
      lappend relinks [list [scan_pin $inst] $from]
    }
    set previous $inst
    if {[lindex $element 1] ne "and"} {
      set from [output_net $inst]
    }
  }
}
# All old links go before the new are made, so that no net of a new link is taken for idle.
set old_nets {}
foreach relink $relinks {
  set iterm [lindex $relink 0]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend old_nets [$old getName]
  }
}
foreach relink $relinks {
  lassign $relink iterm from
  $iterm connect $from
  touch $from
}
foreach name [lsort -unique $old_nets] {
  drop_idle_buffers [$block findNet $name]
}
set relinked [llength $relinks]

# CHAIN LISTING
set listing [open $::env(SCAN_ORDER_FILE) w]
puts $listing "# chain position cell kind (the clock of a flop)"
set chain_lengths {}
dict for {chain elements} $new_chains {
  set position 0
  set flops 0
  puts $listing "$chain [incr position] scan_in\[$chain\] port"
  foreach element $elements {
    lassign $element inst kind
    puts $listing "$chain [incr position] [string map {\\ {}} [$inst getName]] $kind"
    if {$kind ni {and lockup}} {
      incr flops
    }
  }
  puts $listing "$chain [incr position] scan_out\[$chain\] port"
  lappend chain_lengths $flops
}
close $listing
utl::info FLW 990 "ECO: scan chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops, $relinked links made again."

global_connect

# CONSTRAINTS
# The written constraints name the release's cells one by one, so the layout's own are read again
# on the built tree, to cover the new registers.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# LEGALIZATION
# Every cell of the release stays where it is: locked while the new cells are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $release_status $inst] && [$inst getPlacementStatus] in {PLACED UNPLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
set wanted {}
foreach inst $::added {
  dict set wanted $inst [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $release_status $inst]} {
    $inst setPlacementStatus [dict get $release_status $inst]
  }
}
check_placement -verbose

set displacement 0
dict for {inst place} $wanted {
  set displacement [expr {max($displacement, [distance $place [$inst getLocation]])}]
}
utl::info FLW 991 "ECO: [llength $::added] cells added, legalized at most [format %.2f [expr {double($displacement) / [$block getDbUnitsPerMicron]}]] um from their starting place."

# ROUTE
# Wires of the nets whose pins changed are taken off, and only those nets are routed again.
set rerouted 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
source [file join [file dirname [info script]] eco_congestion.tcl]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 992 "ECO: nets are left unrouted."
}

# FIGURES
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    incr signal_nets
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $release_place $inst] && [dict get $release_place $inst] ne [$inst getLocation]} {
    incr moved
  }
}
set figures [open $::env(ECO_REPORT_DIR)/layout.txt w]
puts $figures "Release cells: $release_count, fill taken out and put back"
puts $figures "Cells added: [llength $::added]"
set kinds {}
foreach inst $::added {
  dict incr kinds [regsub {x[0-9p]+f?_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}
foreach kind [lsort [dict keys $kinds]] {
  puts $figures "  $kind [dict get $kinds $kind]"
}
puts $figures "Cells removed: [llength $::removed]"
foreach item $::removed {
  puts $figures "  $item"
}
puts $figures "Release cells moved: $moved"
puts $figures "Nets routed again: $rerouted of $signal_nets signal nets"
puts $figures "Scan chains: $chain_lengths flops, $relinked links made again"
puts $figures "New cells legalized at most [format %.2f [expr {double($displacement) / [$block getDbUnitsPerMicron]}]] um from their starting place"
close $figures

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_routed.sdc
puts "ECO APPLIED: [llength $::added] cells added, [llength $::removed] removed, $rerouted nets routed again"
