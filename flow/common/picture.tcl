# ==========================================================================
# picture.tcl : layout picture of a placed DEF
# ==========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cell density over the macros and pins, without the supply grid
set die [[ord::get_db_block] getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / 1000.0}]
save_image -resolution [expr {$long_side / 1000.0}] \
  -display_option {{Heat Maps/Placement Density} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_FILE)
