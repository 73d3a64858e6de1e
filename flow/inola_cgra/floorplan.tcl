# ==========================================================================
# floorplan.tcl : inola_cgra die, macros, rows, pins, grid and scan swap
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/pins.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl

# Row pieces outside an x range
proc remove_rows_between {x_low x_high} {
  set block [ord::get_db_block]
  set low [expr {round($x_low * 1000)}]
  set high [expr {round($x_high * 1000)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set x_end [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($low - $x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $site_width
    }
    set right_start [expr {$x + (($high - $x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($x_end - $right_start) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# Netlist
read_kit
read_verilog [file join $build_dir 1_synth.v]
link_design $design_top
read_constraints

# Die and rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source [file join $::env(PLATFORM_DIR) make_tracks.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set core [[ord::get_db_block] getCoreArea]
set core_low [expr {[$core yMin] / 1000.0}]
set core_high [expr {[$core yMax] / 1000.0}]

# Clusters
foreach cluster $clusters {
  lassign $cluster name x orient
  place_macro -macro_name [flat_instance $name] -location [list $x $cluster_y] \
    -orientation $orient -exact
}

# SRAMs
foreach column $sram_columns {
  lassign $column x north south
  place_macro -macro_name [flat_instance $north] -location [list $x [expr {$core_high - $sram_height}]] \
    -orientation R0 -exact
  place_macro -macro_name [flat_instance $south] -location [list $x $core_low] -orientation MX -exact
}

# Macro places as planned
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-26s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
      [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Rows: none under macros or in the plain channels
# The channels also get hard blockages, since the global placer does not
# look at rows.
cut_rows -halo_width_x $row_halo -halo_width_y 0
foreach channel [spaces_of_kind channel] {
  remove_rows_between {*}$channel
  lassign $channel x_low x_high
  create_blockage -region [list $x_low $core_low $x_high $core_high]
}
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Soft blockages in the gaps beside SRAM columns, over both SRAM rows
lassign [band_box] memory_west band_low memory_east band_high
foreach gap [spaces_of_kind gap] {
  lassign $gap x_low x_high
  create_blockage -soft -region [list $x_low $core_low $x_high $band_low]
  create_blockage -soft -region [list $x_low $band_high $x_high $core_high]
  puts [format "gap %9.2f %9.2f under soft blockages" $x_low $x_high]
}

# Pins
source $flow_dir/inola_cgra/pins.tcl

# Power grid
source $flow_dir/inola_cgra/pdn.tcl

# Scan flops
source $flow_dir/inola_cgra/scan_swap.tcl

report_stage 2_floorplan none
report_cells 2_floorplan
save_stage 2_floorplan
