# Placed layout picture

# Read the kit's views and the placed DEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(PLACED_DEF)

# Show cells, macros, pins and blockages without the grid
# The display controls work only inside the viewer, which runs this procedure off screen.
proc draw_placement {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution 0.45 $::env(PICTURE)
}
gui::show draw_placement false
