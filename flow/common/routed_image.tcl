read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Outside the GUI, save_image keeps each display option for the calls after,
# so the supply nets and the rails are hidden one call at a time and the last
# call writes the picture.
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/V1} {
  save_image -width 100 -display_option [list $option false] $::env(IMAGE_FILE)
}
save_image -width 800 -display_option {Layers/V2 false} $::env(IMAGE_FILE)
