# Picture of the placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach sram {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

# The display controls work only inside the GUI, which runs this and closes again.
proc draw { } {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/names" visible true
  gui::fit
  set resolution 0.25
  if { [info exists ::env(IMAGE_RESOLUTION)] } { set resolution $::env(IMAGE_RESOLUTION) }
  save_image -resolution $resolution $::env(IMAGE_FILE)
}
gui::show draw false
