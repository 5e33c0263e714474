read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Nets/Signal" visible $::env(IMAGE_NETS)
gui::set_display_controls "Nets/Clock" visible $::env(IMAGE_NETS)
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width 1600 $::env(IMAGE_PNG)
