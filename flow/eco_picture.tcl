set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def $::env(FLOW_DEF)

# CELLS ONLY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# ECO CELLS
# The cells that the ECO added, highlighted in group 0, one name a line in ECO_CELLS.
set listing [open $::env(ECO_CELLS)]
set count 0
foreach name [split [read $listing] "\n"] {
  if {$name ne ""} {
    gui::highlight_inst $name 0
    incr count
  }
}
close $listing
puts "ECO PICTURE: $count cells marked"

# Without an area, an offscreen window has no size yet and draws nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.15 $::env(FLOW_IMAGE)
exit
