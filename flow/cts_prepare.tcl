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
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 920 "Clock pins of [expr {[llength $::sram_clock_pins] / 2}] SRAMs set aside for the tree."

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
