read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# AREA AROUND THE GATE
set gate [[ord::get_db_block] findInst $::env(GATE)]
if {$gate eq "NULL"} {
  error "eco1: no gate $::env(GATE) in $::env(DEF_FILE)"
}
set box [$gate getBBox]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {$::env(PICTURE_MARGIN) * $unit}]
set area [lmap value [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
  [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] {expr {double($value) / $unit}}]

# Filler cells and their names would hide the change.
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area \
  -display_option {Blockages/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
