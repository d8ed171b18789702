read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution 0.1 $::env(IMAGE_FILE)
