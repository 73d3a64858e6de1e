# ==========================================================================
# pdn.tcl : cgra_cluster rails, met4 straps and supply pins
# ==========================================================================

# Supply nets
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Rails and straps
# The met4 straps become the supply pins, which the top reaches from met5.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list met1 $strap_layer]

pdngen
