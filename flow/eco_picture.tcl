set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set macros [expr {[info exists ::env(MACRO_NAMES)] ? $::env(MACRO_NAMES) : "fakeram_256x64 fakeram7_128x64"}]
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(FLOW_DEF)

# CELLS ONLY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# MARKED CELLS
# One name a line: ECO_CELLS in highlight group 0 and, where given, MARK_CELLS in group 1.
set count 0
foreach {variable group} {ECO_CELLS 0 MARK_CELLS 1} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  set listing [open $::env($variable)]
  foreach name [split [read $listing] "\n"] {
    if {$name ne ""} {
      if {[catch {gui::highlight_inst $name $group} message]} {
        puts "ECO PICTURE: $message"
        exit 1
      }
      incr count
    }
  }
  close $listing
}
# MARK_NETS, one name a line, in highlight group 2.
if {[info exists ::env(MARK_NETS)] && $::env(MARK_NETS) ne ""} {
  set listing [open $::env(MARK_NETS)]
  foreach name [split [read $listing] "\n"] {
    if {$name ne ""} {
      if {[catch {gui::highlight_net $name 2} message]} {
        puts "ECO PICTURE: $message"
        exit 1
      }
      incr count
    }
  }
  close $listing
}
puts "ECO PICTURE: $count cells and nets marked"

# Without an area, an offscreen window has no size yet and draws nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
# PICTURE_AREA (x0 y0 x1 y1, um) and PICTURE_RESOLUTION (um a pixel) draw a detail instead.
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution 0.15
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -area $area -resolution $resolution $::env(FLOW_IMAGE)
exit
