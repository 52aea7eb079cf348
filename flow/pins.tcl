# Spread the ports evenly from start to end (um) along one edge, taking the layers in turn,
# each pin on the nearest free track of its layer.
proc place_edge {ports edge layers start end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($end - $start) / [llength $ports]}]
  set used {}
  set index 0
  foreach port $ports {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set track [expr {round(($start + ($index + 0.5) * $step) * $dbu - $origin) / $pitch}]
    while {[dict exists $used [$layer getName] $track]} {
      incr track
    }
    dict set used [$layer getName] $track 1
    set position [expr {($origin + $track * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size [list 0.5 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list 0.5 $width] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]]; set size [list $width 0.5] }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_name $port}]]
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# INGRESS
# M4 cannot leave the west edge, which the outer bank column covers.
place_edge [port_names in_*] west M6 $core_y0 $core_y1

# EGRESS
place_edge [port_names out_*] east {M4 M6} $core_y0 $core_y1

# CONTROL, TEST, CLOCKS AND RESETS
# The north ports sit over the scalar and register strip, with clk_core near the middle of the block.
set north [port_names {scan_in* scan_en scan_mode scan_out* clk_core rst_core_n rst_fab_n clk_fab ahb_*}]
place_edge $north north {M5 M7} [expr {$core_x0 + 0.35 * $core_width}] [expr {$core_x0 + 0.95 * $core_width}]

foreach term [$block getBTerms] {
  if {[$term getSigType] eq "SIGNAL" && [$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Port [$term getName] has no planned edge."
  }
}
