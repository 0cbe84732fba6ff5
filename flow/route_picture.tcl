# Routed layout picture

# Read the kit's views and the routed DEF
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
read_def $::env(ROUTED_DEF)

# Show macros, pins and the clock tree's wires
# Every signal wire at this scale would only fill the picture.
# The display controls work only inside the viewer, which runs this procedure off screen.
proc draw_clock_routing {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Detailed view" visible false
  save_image -resolution 0.45 $::env(PICTURE)
}
gui::show draw_clock_routing false
