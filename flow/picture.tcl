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

# Cells, macros and pins only: the supply grid would cover them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Without an area, an offscreen window has no size yet and draws nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 0.15 $::env(FLOW_IMAGE)
exit
