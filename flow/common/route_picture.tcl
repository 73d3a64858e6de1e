# ==========================================================================
# route_picture.tcl : small picture of a routed DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires and cells at about 1600 pixels along the long side, without
# the supply grid, fill and taps, so that macros, band and channels can be
# told apart
set die [[ord::get_db_block] getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / 1000.0}]
save_image -resolution [expr {$long_side / 1600.0}] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_FILE)
