# A metal-only change on a copy of the routed database: the connections that ECO_CHANGE lists, and
# nothing else. No cell is added, removed, moved or resized. Every net whose pins change loses its
# wires here; flow/eco_metal_route.py routes those nets again with all other wiring held.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_base.odb 6_0_eco_base.sdc

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set ::touched {}
set ::lost {}
set ::gained {}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 990 "ECO: net $name already exists."
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set ::touched $name 1
}

proc eco_pin {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 991 "ECO: no cell $inst_name or net $net_name."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 992 "ECO: $inst_name has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    dict set ::lost [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched $net_name 1
  dict lappend ::gained $net_name "$inst_name $pin"
}

# SPARES ARE FREE TO CHANGE
# The spare gates are dont_touch in the layout, as are their tie nets; the change is theirs.
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_c*_tie [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match u_regs.g_revision* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

source $::env(ECO_CHANGE)

# WIRES
# A net that lost a pin, and a new net, lose their wires. A net that only gained loads keeps its
# wires, so that its route on the upper layers stays, and the router adds the branches to the new
# loads.
set kept 0
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  if {[dict exists $::lost $name]} {
    odb::dbWire_destroy [$net getWire]
  } else {
    incr kept
  }
}
utl::info FLW 994 "ECO: $kept nets that only gained loads keep their wires."
if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 993 "ECO: the cell count changed."
}

# Nets that kept their wires, each with the loads it gained, for the branch routes.
set listing [open $::env(RESULTS_DIR)/6_0_eco_branches.txt w]
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [dict exists $::gained $name]} {
    puts $listing "$name [join [dict get $::gained $name] { }]"
  }
}
close $listing

set listing [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach name [lsort [dict keys $::touched]] {
  puts $listing $name
}
close $listing
write_def $::env(RESULTS_DIR)/6_0_eco_patched.def
puts "ECO CONNECTED: [dict size $::touched] nets to route again, $cells_before cells, none added or removed"
