read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The reserved-track blockages and the grid would hide the cells.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Blockages/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
