# ==========================================================================
# route.tcl : inola_cgra global route, antennas and detailed route
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl
source $flow_dir/inola_cgra/clocks.tcl

# Long signal nets routed within their allowance
# Without a bound, the detailed route had taken nets of the west margin,
# whose tracks are full, round through the channel east of u_cluster0, up
# to six times their span, and the repairs had sized their drivers for a
# fraction of that wire. A bound also puts such nets ahead of shorter ones,
# which give way. Nets under dont_touch, clock nets and the ring reset's
# nets keep the plan and layers that they were given.
proc bound_long_nets {span} {
  lassign [buffered_tree [shift_long_nets]] reset_nets
  set bounded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || $net in $reset_nets} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [net_span $net] <= $span * 1000} {
      continue
    }
    flow_bound_net_length [get_nets [string map {[ \[ ] \]} [$net getName]]] [net_route_allowance $net]
    incr bounded
  }
  puts "routing: $bounded signal nets over $span um bounded to their route allowance"
}

# Antenna gate area of every input pin in the cell and macro views
proc lef_gate_areas {} {
  set areas [dict create]
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line match macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line match pin]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line match area]} {
        if {![dict exists $areas $macro $pin]} {
          dict set areas $macro $pin $area
        }
      }
    }
    close $channel
  }
  return $areas
}

# One receiving pin of guard_antenna_receivers; returns 1 where it changed
proc guard_antenna_pin {block areas buffers margin pin factor} {
  set split [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    puts "antennas: no instance for the pin $pin of the antenna report, left to the repair"
    return 0
  }
  set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "antennas: no net at the pin $pin of the antenna report, left to the repair"
    return 0
  }
  set master_name [[$inst getMaster] getName]
  set pin_name [[$iterm getMTerm] getName]
  set area [expr {[dict exists $areas $master_name $pin_name] ? [dict get $areas $master_name $pin_name] : 0.06}]
  set needed [expr {$area * $factor * (1.0 + $margin / 100.0)}]
  set cell ""
  foreach candidate $buffers {
    if {[dict get $areas $candidate A] >= $needed} {
      set cell $candidate
      break
    }
  }
  if {$cell eq ""} {
    set cell [lindex $buffers end]
  }
  set net [$iterm getNet]
  if {[regexp {__buf_[0-9]+$} $master_name] && ![$net isDoNotTouch] && ![$inst isDoNotTouch]} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    puts [format "antennas: %s at %.2f times its ratio, %s to %s" $pin $factor $master_name $cell]
  } else {
    set held [$net isDoNotTouch]
    set held_inst [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    lassign [pin_centre $iterm] x y
    set name antenna_guard_[$net getId]
    set suffix 0
    while {[$block findInst ${name}_$suffix] ne "NULL"} {
      incr suffix
    }
    set name ${name}_$suffix
    set guard [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $guard setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $guard setPlacementStatus PLACED
    set guarded [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    [$guard findITerm A] connect $net
    [$guard findITerm X] connect $guarded
    $iterm connect $guarded
    $net setDoNotTouch $held
    $inst setDoNotTouch $held_inst
    puts [format "antennas: %s at %.2f times its ratio, %s beside it" $pin $factor $cell]
  }
  return 1
}

# Larger receivers and repeaters for long wires that break an antenna rule
# Routed, the repairs' buffers along the band had left met5 wires of about
# 700 um from a buf_12 into a buf_1, 2.3 times the side area ratio that
# its gate allows. Each receiving pin that breaks a rule needs that much
# more gate area, with the repair's margin: a buffer takes the smallest
# buffer of that area, and any other cell, a macro pin or a net under
# dont_touch gets such a buffer beside the pin, which the long wire then
# reaches. Returns the count of cells sized or added.
proc guard_antenna_receivers {buffers margin} {
  set block [ord::get_db_block]
  set report_file [file join $::report_dir 5_route_antennas_guarded.rpt]
  check_antennas -report_file $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set areas [lef_gate_areas]
  set worst [dict create]
  set pin ""
  set ratio 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line match name]} {
      set pin $name
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line match value]} {
      set ratio $value
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line match required] && $required > 0} {
      set factor [expr {$ratio / $required}]
      if {![dict exists $worst $pin] || [dict get $worst $pin] < $factor} {
        dict set worst $pin $factor
      }
    }
  }
  set changed 0
  dict for {pin factor} $worst {
    if {[catch {guard_antenna_pin $block $areas $buffers $margin $pin $factor} result]} {
      puts "antennas: $pin left to the repair ($result)"
    } elseif {$result} {
      incr changed
    }
  }
  puts "antennas: $changed receivers sized or guarded"
  return $changed
}

read_kit $timing_corners
set clock_tree_built 1
load_stage 4_cts

flow_repair_price $area_per_period

# Routing capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
bound_long_nets $bounded_net_span
set_placement_padding -masters $tie_cell -left 1 -right 1
route_globally 5_route $overflow_limit

# Cluster clocks and repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
foreach clock {clk ring_clk} {
  hasten_late_clusters $clock [lindex $timing_corners 0] $cluster_clock_limit
}
match_port_branch ring_clk [lindex $timing_corners 0] global_routing
size_hop_receivers $clock_hop_span $clock_root_buffer
split_heavy_clock_nets global_routing $clock_split_passes
estimate_parasitics -global_routing
hasten_late_port_branches clk $stream_port_inputs $stream_port_outputs [lindex $timing_corners 0] $port_branch_limit \
  $port_branch_hop_allowance
estimate_parasitics -global_routing
flow_repair_design {*}$repair_design_margins
repair_held_nets $held_ports global_routing
split_heavy_clock_nets global_routing $clock_split_passes [held_tree_nets $held_ports]
repair_shift_mode global_routing
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
global_route -end_incremental

# Antennas
# Diodes go in on the global route with a margin below the allowed ratios,
# and the detailed route cures what it leaves. The tie nets of the
# clusters and the band link, scan return and reset trunk nets, held whole
# since placement or the tree, are freed for it, since neither repair
# leaves a net under dont_touch.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [regexp {(_tie_(LO|HI)(_[0-9]+)?_net$|^band_link|^scan_return|^reset_trunk)} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Detailed route
detailed_route -output_drc [file join $report_dir 5_route_drc_route.rpt] -verbose 1

# Repair on extracted wires
flow_routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
  [extraction_rules [lindex $timing_corners 0]] $repair_design_margins

# Held nets on extracted wires
# The routed repair buffers the held nets for load alone, since case
# analysis hides their slew: it had left 56 scan enable pins of the bank
# and manager flops behind one clkbuf_16 at 0.41 pF.
set held_copies [split_heavy_clock_nets extracted 3 [held_tree_nets $held_ports]]

# Antennas on the detailed route
# Long wires into small gates get larger receivers or a repeater at the
# pin first, which the router then reaches, and the repair of the flow
# cures what is left.
if {[guard_antenna_receivers $antenna_buffers $antenna_margin] + $held_copies > 0} {
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  detailed_route -output_drc [file join $report_dir 5_route_drc_guards.rpt] -verbose 1
}
repair_routed_antennas $diode_cell $antenna_rounds $antenna_margin 1

report_corners 5_route extracted
report_clock_branches 5_route extracted
lassign [report_route_checks 5_route] antennas markers
report_cells 5_route
stop_on_markers 5_route $markers
save_stage 5_route
