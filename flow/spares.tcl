# After global placement: the scan chains are stitched first (flow/scan_stitch.tcl), then the spare
# cells are inserted and the REVISION tie cells are placed beside the read-data logic. The spares come
# after the stitch, so no chain holds a spare flop.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_height 0.27
set site 0.054

# SPARE CLUSTER
# One cluster: two inverters, two buffers, two NAND2, two NOR2, one AOI21, OAI21, AOI22 and XOR2,
# two scan flip-flops, and the tie cell that all their inputs use. RVT: the least leakage of the
# flavours that the layout uses, and the final threshold swap (flow/vt_swap.tcl) takes only LVT and
# SLVT cells, so the spares stay as placed. Drive x1, with the second inverter x2 (BUFx2 is the
# smallest buffer that the platform allows).
set ::spare_kinds {
  inv   INVx1_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  sdff  SDFHx1_ASAP7_75t_R
  sdff  SDFHx1_ASAP7_75t_R
}
set tie_master_name TIELOx1_ASAP7_75t_R

# The cluster's cells stand in two rows, so its footprint is about half their width by two rows.
set cluster_width 0
foreach {kind master_name} $::spare_kinds {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 940 "Spare cell master $master_name not found."
  }
  set cluster_width [expr {$cluster_width + [$master getWidth] / double($dbu)}]
}
set cluster_width [expr {ceil(($cluster_width / 2.0 + 1.0) / $site) * $site}]
set cluster_height [expr {2 * $row_height}]

# KEEP-OUTS
# The macros with their row halos (SPARE_HALO, x and y), and the bank channel's band
# (CHANNEL_BAND_BLOCKAGE).
set keepouts {}
lassign $::env(SPARE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
      [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spare_fits {x y w h core keepouts} {
  lassign $core cx0 cy0 cx1 cy1
  set x0 [expr {$x - $w / 2.0}]
  set x1 [expr {$x + $w / 2.0}]
  set y0 [expr {$y - $h / 2.0}]
  set y1 [expr {$y + $h / 2.0}]
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# GRID
# SPARE_GRID = pitch in x and y (um). The grid is centred on the core. A point that falls inside a
# keep-out moves to the nearest place outside every keep-out, along one axis or both; a point that
# would move more than half a pitch is dropped.
lassign $::env(SPARE_GRID) pitch_x pitch_y
set columns [expr {int(floor(($core_x1 - $core_x0) / $pitch_x + 0.5))}]
set rows [expr {int(floor(($core_y1 - $core_y0) / $pitch_y + 0.5))}]
set origin_x [expr {($core_x0 + $core_x1) / 2.0 - ($columns - 1) * $pitch_x / 2.0}]
set origin_y [expr {($core_y0 + $core_y1) / 2.0 - ($rows - 1) * $pitch_y / 2.0}]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
set margin 0.2

set points {}
set dropped 0
set moved 0
for {set j 0} {$j < $rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set gx [expr {$origin_x + $i * $pitch_x}]
    set gy [expr {$origin_y + $j * $pitch_y}]
    if {[spare_fits $gx $gy $cluster_width $cluster_height $core_box $keepouts]} {
      lappend points [list $gx $gy $gx $gy]
      continue
    }
    # Candidate places: just outside each side of each keep-out, on one axis, and the corners
    # of two keep-outs on both.
    set xs [list $gx]
    set ys [list $gy]
    foreach box [concat $keepouts [list [list $core_x1 $core_y1 $core_x0 $core_y0]]] {
      lassign $box bx0 by0 bx1 by1
      lappend xs [expr {$bx0 - $cluster_width / 2.0 - $margin}] [expr {$bx1 + $cluster_width / 2.0 + $margin}]
      lappend ys [expr {$by0 - $cluster_height / 2.0 - $margin}] [expr {$by1 + $cluster_height / 2.0 + $margin}]
    }
    set best ""
    set best_distance 1e9
    foreach x $xs {
      foreach y $ys {
        set distance [expr {hypot($x - $gx, $y - $gy)}]
        if {$distance < $best_distance && [spare_fits $x $y $cluster_width $cluster_height $core_box $keepouts]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
    if {$best eq "" || $best_distance > max($pitch_x, $pitch_y) / 2.0} {
      incr dropped
      continue
    }
    incr moved
    lappend points [list {*}$best $gx $gy]
  }
}

# INSERTION
# Every input of the cluster, the flops' clock, data, scan input and scan enable included, is tied
# low by the cluster's tie cell; the outputs stay open. Gates, tie cell and tie net are dont_touch,
# so that no repair, sizing or buffering reaches them. The flops are left free, since a dont_touch
# flop stops the tree builder; nothing repairs an unconnected flop, and they are on no clock net.
set tie_master [[ord::get_db] findMaster $tie_master_name]
set cluster 0
set count 0
foreach point $points {
  lassign $point x y
  set prefix [format "spare_c%02d" $cluster]
  set net [odb::dbNet_create $block ${prefix}_tie]
  $net setSigType SIGNAL
  set cells [list [list tielo $tie_master]]
  set index [dict create]
  foreach {kind master_name} $::spare_kinds {
    dict incr index $kind
    lappend cells [list ${kind}_[dict get $index $kind] [[ord::get_db] findMaster $master_name]]
  }
  # Two rows, each filled from the cluster's west edge.
  set row_y0 [expr {$core_y0 + floor(($y - $row_height - $core_y0) / $row_height + 0.5) * $row_height}]
  set start_x [expr {$core_x0 + round(($x - $cluster_width / 2.0 - $core_x0) / $site) * $site}]
  set cursor [list $start_x $start_x]
  set row 0
  foreach item $cells {
    lassign $item suffix master
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    set width [expr {[$master getWidth] / double($dbu)}]
    set cx [lindex $cursor $row]
    if {$row == 0 && $cx + $width > $start_x + $cluster_width} {
      set row 1
      set cx [lindex $cursor 1]
    }
    $inst setLocation [expr {round($cx * $dbu)}] [expr {round(($row_y0 + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    lset cursor $row [expr {$cx + $width}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$suffix eq "tielo"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    if {![string match sdff* $suffix]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  $net setDoNotTouch 1
  incr cluster
}
global_connect
utl::info FLW 941 "Spare cells: $count in $cluster clusters on a grid of $pitch_x by $pitch_y um\
  ($moved grid points moved out of a keep-out, $dropped dropped)."

# REVISION TIES
# Each ID.REVISION bit's tie cell goes beside the cell that reads it, with the opposite tie next to
# it, so that one via and a short wire set the bit either way. Both are dont_touch from the
# floorplan on (flow/keep_cells.tcl).
set placed_ties 0
for {set b 0} {$b < 8} {incr b} {
  set high [$block findInst "u_regs.g_revision\[$b\].u_tie_high"]
  set low [$block findInst "u_regs.g_revision\[$b\].u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 942 "REVISION bit $b lacks a tie cell."
  }
  set driver ""
  set load ""
  foreach tie [list $high $low] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set driver $tie
            set load [$other getInst]
          }
        }
      }
    }
  }
  if {$driver eq ""} {
    utl::error FLW 943 "REVISION bit $b: neither tie cell drives a load."
  }
  set opposite [expr {$driver eq $high ? $low : $high}]
  lassign [$load getLocation] lx ly
  set width [[$driver getMaster] getWidth]
  $driver setLocation [expr {$lx - $width}] $ly
  $opposite setLocation [expr {$lx - 2 * $width}] $ly
  $driver setPlacementStatus PLACED
  $opposite setPlacementStatus PLACED
  incr placed_ties 2
}
utl::info FLW 944 "REVISION tie cells: $placed_ties placed beside the cells that read them."
