read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Outside the GUI, save_image takes one display option per call and keeps it
# for the calls after, so the rails are hidden one layer at a time and the
# last call writes the picture.
foreach layer {M1 M2 V1} {
  save_image -width 100 -display_option [list Layers/$layer false] $::env(IMAGE_FILE)
}
save_image -width 600 -display_option {Layers/V2 false} $::env(IMAGE_FILE)
