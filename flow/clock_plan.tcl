# CLOCK ARRIVAL PLAN (release 1.2)
# Sourced by the tree hook (flow/clock_tree.tcl) after the tree is built and before timing repair.
# The plan and its figures are in the specification's clocking section.
#
# The ingress skid and held registers are already early: the tree builder built the latency that
# flow/cts_prepare.tcl set on their clock pins. Here the SRAMs get theirs. Each SRAM input needs
# 50 ps of hold at every corner, and all of them are launched by the ingress registers, which are
# themselves early. The root's net drives one spine buffer for each half of the bank columns and
# each SRAM clock pin gets a buffer of its own; a pin that arrives more than SRAM_CLOCK_TOLERANCE ps
# before its target, SRAM_CLOCK_EARLY ps before the registers' mean at the fast corner, gets a
# further buffer in front of its own, up to three. A memory with several clock pins (the two-port
# memory's read and write clocks) has each pin fed and aimed at the same target.

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

set root_net [$block findNet clk_core_root_net]
if {$root_net eq "NULL"} {
  utl::error FLW 940 "No clk_core_root_net: the tree's root buffer is missing."
}

estimate_parasitics -placement

# TARGET
set register_pins [register_clock_pins clk_core]
set register_mean [mean [dict values [clock_arrivals clk_core $register_pins fast]]]
set early $::env(SRAM_CLOCK_EARLY)
set tolerance $::env(SRAM_CLOCK_TOLERANCE)
set target [expr {$register_mean - $early}]
utl::info FLW 943 "Registers' mean clk_core arrival [format %.1f $register_mean] ps at the fast corner; SRAM target [format %.1f $target] ps."

# SRAM FEEDS
# The root buffer's net drives one spine buffer for each half of the bank columns (the south banks
# 0, 1, 4 and 5; the north banks 2, 3, 6 and 7 with the pairs memory), each at the middle of its
# SRAMs' clock pins, and each clock pin gets a buffer of its own, so that the long wires are driven
# by large buffers and the 25 fF pins hang on short ones. The buffer of a memory with several clock
# pins is named after the pin as well.
proc add_buffer {block master name input spot} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$spot
  $buffer setPlacementStatus PLACED
  return $output
}

set halves {}
set ::sram_clock_counts {}
foreach {iterm net_name} $::sram_clock_pins {
  set name [[$iterm getInst] getName]
  set half [expr {[regexp {^g_bank\\?\[[0145]} $name] ? "south" : "north"}]
  dict lappend halves $half $iterm
  dict incr ::sram_clock_counts [$iterm getInst]
}
set sram_buffers {}
dict for {half pins} $halves {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set spot [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
  set spine_net [add_buffer $block BUFx12_ASAP7_75t_L clkbuf_sram_spine_$half $root_net $spot]
  foreach iterm $pins {
    set sram [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set name "clkbuf_sram_[regsub -all {\W+} $sram _]"
    set label $sram
    if {[dict get $::sram_clock_counts [$iterm getInst]] > 1} {
      append name _$pin_name
      set label $sram/$pin_name
    }
    set net [add_buffer $block BUFx8_ASAP7_75t_L $name $spine_net [pin_center $iterm]]
    $iterm connect $net
    dict set sram_buffers $label [list $name $spine_net [pin_center $iterm] 0 $sram/$pin_name]
    utl::info FLW 945 "$label clocked through clkbuf_sram_spine_$half and $name."
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# DELAY TO THE TARGET
# A clock pin that arrives too early gets a further buffer between its feed and its own buffer.
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  dict for {sram record} $sram_buffers {
    lassign $record name feed spot extra pin
    set arrival [dict values [clock_arrivals clk_core [get_pins $pin] fast]]
    if {[llength $arrival] != 1} {
      utl::error FLW 946 "No clock arrival at $pin."
    }
    if {$arrival < $target - $tolerance} {
      incr extra
      set input [[$block findInst $name] findITerm A]
      $input disconnect
      set step_net [add_buffer $block BUFx4_ASAP7_75t_L ${name}_delay$extra $feed $spot]
      $input connect $step_net
      dict set sram_buffers $sram [list $name $step_net $spot $extra $pin]
      incr added
      utl::info FLW 947 "$sram arrives at [format %.1f $arrival] ps: delay buffer $extra added."
    }
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# PLAN AS BUILT
dict for {sram record} $sram_buffers {
  set pin [lindex $record 4]
  set fast [dict values [clock_arrivals clk_core [get_pins $pin] fast]]
  set slow [dict values [clock_arrivals clk_core [get_pins $pin] slow]]
  utl::info FLW 948 "$sram clock at [format %.1f $fast] ps fast, [format %.1f $slow] ps slow\
    (target [format %.1f $target] ps fast, [lindex $record 3] delay buffers)."
}
