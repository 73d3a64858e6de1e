# ==========================================================================
# congestion.tcl : inola_cgra routing congestion map as a picture
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/inola_cgra/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The viewer cannot read the flow's database, so it routes the placed DEF
# again with the flow's layers and capacity settings.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Congestion over the macros and pins, without the supply grid
set die [[ord::get_db_block] getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / 1000.0}]
save_image -resolution [expr {$long_side / 1000.0}] \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(IMAGE_FILE)
