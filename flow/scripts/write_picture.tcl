foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_INPUT)

# Without the GUI, save_image draws the default layers; in GUI mode it fails offscreen here.
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUTPUT)
exit
