set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Memories are found by their class, so that either pairs memory is placed by the same rules.
proc blocks {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_of {name} {
  [[[ord::get_db_block] findInst $name] getMaster] getName
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macro corners stay on the 2.16 um grid in y, where rows (0.27) and M4 tracks (0.048) meet,
# so every macro pin lies on a track; x stays on the site grid.
proc on_grid {value origin step direction} {
  set count [expr {($value - $origin) / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-6) : floor($count + 1e-6)}]
  expr {round(($origin + $count * $step) * 1000) / 1000.0}
}

set site 0.054
set grid_y 2.16

# BANKS
# Every bank takes every ingress word (write rotator) and feeds every lane (read rotator), so no order
# of the banks shortens a path. Bank k faces bank k + 4 across the channel, from south to north,
# so a stretch of channel holds the registers of one pair.
set banks {}
set others {}
foreach name [blocks] {
  if {[string match "g_bank*" $name]} {
    lappend banks $name
  } else {
    lappend others $name
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 902 "Expected 8 banks, found [llength $banks]"
}
lassign [master_size [master_of [lindex $banks 0]]] bank_width bank_height
set bank_pitch [on_grid $bank_height 0 $grid_y up]
set channel 15.12

set outer_x $core_x0
set inner_x [on_grid [expr {$outer_x + $bank_width + $channel}] $core_x0 $site up]
for {set k 0} {$k < 4} {incr k} {
  set y [expr {$core_y0 + $k * $bank_pitch}]
  place_macro -macro_name [lindex $banks $k] -location [list $outer_x $y] -orientation MY -exact
  place_macro -macro_name [lindex $banks [expr {$k + 4}]] -location [list $inner_x $y] -orientation R0 -exact
}

# SCALAR MEMORY
# The pairs memory (the 128x64, or the two-port memory of release 1.7) heads the north strip,
# against the inner column and the north edge, with its pins east toward the scalar unit.
set scalars $others
if {[llength $scalars] != 1} {
  utl::error FLW 903 "Expected one scalar memory, found [llength $scalars]"
}
lassign [master_size [master_of [lindex $scalars 0]]] scalar_width scalar_height
set scalar_x [on_grid [expr {$inner_x + $bank_width}] $core_x0 $site up]
set scalar_y [on_grid [expr {$core_y1 - $scalar_height}] 0 $grid_y down]
# PAIRS_ORIENTATION turns it for a trial; R180 keeps the pins east with their order reversed.
set scalar_orientation [expr {[info exists ::env(PAIRS_ORIENTATION)] ? $::env(PAIRS_ORIENTATION) : "MY"}]
place_macro -macro_name [lindex $scalars 0] -location [list $scalar_x $scalar_y] -orientation $scalar_orientation -exact

foreach name [concat $banks $scalars] {
  [$block findInst $name] setPlacementStatus FIRM
}

# CHANNEL BAND
# CHANNEL_BAND_BLOCKAGE = {y0 y1}: a soft placement blockage over the channel between the columns from
# y0 to y1 (um), which global placement keeps clear. Where banks 1 and 5 meet banks 2 and 6, the
# write rotator's cells and their local wiring filled the vertical layers (M3 and M7 at 91% in
# 4.6 um slices), on top of the write data that passes through to the other banks.
if {[info exists ::env(CHANNEL_BAND_BLOCKAGE)] && $::env(CHANNEL_BAND_BLOCKAGE) ne ""} {
  lassign $::env(CHANNEL_BAND_BLOCKAGE) band_y0 band_y1
  set x0 [expr {round(($outer_x + $bank_width) * $dbu)}]
  set x1 [expr {round($inner_x * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x0 [expr {round($band_y0 * $dbu)}] $x1 [expr {round($band_y1 * $dbu)}]]
  $blockage setSoft
  utl::info FLW 905 "Channel band from $band_y0 to $band_y1 um kept clear by global placement."
}
