set block [ord::get_db_block]

# REPAIR SETTINGS
# The router's own settings for the repair steps that follow (see tools/).
if {[info exists ::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}

# CLOCK WIRES
# The tree is routed on M5 and above, whose resistance is well under the platform's clock estimate.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own that arrives far ahead of the registers.
# Their clock pins are taken off the clock net here and hung on the register tree afterwards.
# The LEF marks a macro's clock pins as signals, so they are taken from the Liberty view.
proc clock_pin_names {master_name} {
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$lib_cell eq ""} {
    utl::error FLW 921 "No Liberty view of the macro $master_name."
  }
  set names {}
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock]} {
      lappend names [get_property $lib_pin name]
    }
  }
  return $names
}

set ::sram_clock_pins {}
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr sram_count
  foreach pin_name [clock_pin_names [$master getName]] {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 922 "The clock pin [$inst getName]/$pin_name is not connected."
    }
    lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
set pin_count [expr {[llength $::sram_clock_pins] / 2}]
if {$pin_count == $sram_count} {
  utl::info FLW 920 "Clock pins of $sram_count SRAMs set aside for the tree."
} else {
  utl::info FLW 920 "Clock pins of $sram_count SRAMs set aside for the tree ($pin_count pins)."
}

# CLK_CORE ROOT
# The port is on the north edge. The tree starts from a buffer at the core centre instead, so the
# branches to the south banks and to the north strip are about as long. The tree builder would
# size or remove a cell placed by hand, hence dont_touch.
set core [$block getCoreArea]
set port_net [$block findNet clk_core]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clk_core_root]
set root_net [odb::dbNet_create $block clk_core_root_net]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$root setPlacementStatus PLACED
global_connect
detailed_placement
set_dont_touch [get_cells clk_core_root]

# PLANNED LATENCIES
# Register clock pins with a planned offset from the tree's balanced arrival (ps), which the tree
# builder builds as skew: CLOCK_PIN_LATENCIES is a list of pin patterns and offsets.
if {[info exists ::env(CLOCK_PIN_LATENCIES)]} {
  foreach {pattern offset} $::env(CLOCK_PIN_LATENCIES) {
    set pins [get_pins -quiet $pattern]
    utl::info FLW 931 "Clock latency $offset ps planned on [llength $pins] pins $pattern."
    set_clock_latency $offset $pins
  }
}
