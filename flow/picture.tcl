set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/$macro.lef
}
read_def $::env(DEF_FILE)

set name [file rootname [file rootname [file tail $::env(DEF_FILE)]]]
set image $::env(IMAGE_DIR)/$name
# um a pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Display controls and heat maps work only inside the window, so the views are drawn by a script given to it.
gui::show [subst -nocommands {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -resolution $resolution $image.png
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  save_image -resolution $resolution ${image}_density.png
}] false
