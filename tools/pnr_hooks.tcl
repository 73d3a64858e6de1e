# ==========================================================================
# pnr_hooks.tcl : commands of the router that the flow reaches by procedure
# ==========================================================================

# The flow's stage scripts keep to OpenROAD's commands. Where the router
# used here has a command or option of its own, the stage scripts call the
# procedure of the same purpose below, and a team that changes its router
# rewrites this file alone. tools.mk names it to every stage in PNR_HOOKS.

# Price of speed in cells for the repairs, as area per period
proc flow_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Slew and load repair with margins in percent. With held_nets set, the
# repair also buffers nets that case analysis holds constant, such as
# scan_en and test_mode, which the plain repair passes over. A longest
# wire in um, where given, cuts longer nets with buffers too.
proc flow_repair_design {slew_margin cap_margin {held_nets 0} {max_wire_length 0}} {
  set options [list -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length]
  if {$held_nets} {
    lappend options -case_ports
  }
  repair_design {*}$options
}

# Repair on extracted wires: each round extracts with the given rules,
# repairs setup and hold, and routes the changed nets again. Slew and load
# are repaired in each round too where design margins are given. Antennas
# are left to the flow's own repair with diodes, which follows.
proc flow_routed_repair {rounds setup_margin hold_margin rules_file {design_margins {}}} {
  set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] -skip_antennas]
  if {[llength $design_margins] >= 3} {
    lassign $design_margins slew_margin cap_margin held_nets max_wire_length
    set design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
    if {$max_wire_length ne ""} {
      lappend design_args -max_wire_length $max_wire_length
    }
    if {$held_nets} {
      lappend design_args -case_ports
    }
    lappend options -design_args $design_args
  }
  repair_routed_timing {*}$options
}

# Count of open or unconnected wires in the routed layout
proc flow_wiring_faults {} {
  return [check_wiring]
}

# Failing paths of one corner, one row a bit, into a tab-separated file
# with the columns check, start and end at least
proc flow_failing_paths {corner file_name} {
  report_failing_paths -format tsv -bits -scene $corner -file $file_name
}

# Nets held to a range of routing layers, such as met4-met5
proc flow_hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Options of the router's own for OpenROAD commands, as lists that the stage
# scripts expand into the command

# Skew bound of the tree builder, which otherwise spends skew on timing
proc flow_clock_tree_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Setup repair that changes as few cells as it can, for a mode read over
# another one's repair
proc flow_few_cells_options {} {
  return [list -few_cells]
}

# Extraction for timing, rather than for a netlist with coupling kept apart
proc flow_extract_options {} {
  return [list -for_timing]
}

# Nets let go of the layer range that flow_hold_net_layers gave them
proc flow_release_net_layers {nets} {
  set_net_routing -reset $nets
}

# Extraction engine, for the extraction and the estimates that foretell it
# Against sign-off's extraction of the same final layouts, the router's
# current engine read 11.1% more capacitance over the cluster's nets and
# 18% more on the top's nets under 100 um; the engine of its version
# e6c046fa read 4.9% and 12% more, and both read the top's nets over
# 300 um within 2%.
proc flow_extraction_engine {} {
  set_extraction_version e6c046fa
}

# Nets routed no longer than the given length, on a range of layers if one
# is given, such as met4-met5
proc flow_bound_net_length {nets length {layers {}}} {
  set options [list -max_length $length]
  if {$layers ne ""} {
    lappend options -layers $layers
  }
  set_net_routing {*}$options $nets
}
