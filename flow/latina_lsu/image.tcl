# Picture of a stage's layout, drawn by OpenROAD from the DEF

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
set stage $::env(LAYOUT_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef
read_def $build_root/$stage/$design.def

# The supply straps would hide the cells, so they are left out
set image [file normalize $build_root/$stage/$design.png]
gui::show [join [list \
  "gui::fit" \
  "gui::set_display_controls {Nets/Power} visible false" \
  "gui::set_display_controls {Nets/Ground} visible false" \
  "gui::set_display_controls {Instances/Physical/*} visible false" \
  "gui::set_display_controls {Misc/Instances/Blockages} visible true" \
  "save_image -resolution 0.25 $image"] "\n"] false
