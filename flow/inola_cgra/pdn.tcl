# ==========================================================================
# pdn.tcl : inola_cgra rails, met4 and met5 straps and macro grids
# ==========================================================================

# Supply nets
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Strap pair in every margin and gap
# A margin's pair lies at its outer edge and a gap's at its west edge, so
# that the rest of the space keeps whole rows.
proc local_strap_positions {} {
  set pair [expr {2 * $::band_strap_width + $::local_strap_spacing}]
  set core_x0 [lindex $::core_box 0]
  set core_x1 [lindex $::core_box 2]
  set positions {}
  foreach space [macro_spaces] {
    lassign $space x0 x1 kind
    if {$kind eq "margin" && $x0 <= $core_x0 + 0.001} {
      lappend positions [expr {$x0 + $::local_strap_inset}]
    } elseif {$kind eq "margin"} {
      lappend positions [expr {$x1 - $::local_strap_inset - $pair}]
    } elseif {$kind eq "gap"} {
      lappend positions [expr {$x0 + $::local_strap_inset}]
    }
  }
  return $positions
}

# Core grid
# The met5 straps run the die's length and end on both short edges, where
# the chip's grid feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $band_strap_width \
  -pitch $band_strap_pitch -offset $band_strap_offset
foreach x [local_strap_positions] {
  add_pdn_stripe -grid core -layer met4 -width $band_strap_width -spacing $local_strap_spacing \
    -pitch $die_width -offset [expr {$x - [lindex $core_box 0]}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer met5 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Clusters and SRAMs, joined from met5 to their met4 pins and rings
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
