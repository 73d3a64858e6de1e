# ==========================================================================
# route.tcl : inola_cgra global route, antennas and detailed route
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl
source $flow_dir/inola_cgra/clocks.tcl

# Hold padding at the stream ports
# The top's hold at its port registers counts port delays from the mean
# clock arrival of the top's own registers and its views of the clusters,
# while flat timing counts them from the mean over every register of both
# levels. With the clusters' register gates that mean came 0.195 ns
# earlier at ff than the top's (1.797 against 1.992 ns on the route of
# e438ca4), so stream_out_ready met hold at the top by 0.094 ns and missed
# it flat by 0.017 ns. Each register that a stream input reaches with less
# than the margin of hold slack gets a delay cell in front of its data pin.
# Returns the count.
proc pad_port_holds {inputs margin cell} {
  set padded 0
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name port_hold -net_name port_hold
    puts [format "hold: %s at %+.3f ns of hold slack padded with %s" [get_full_name $pin] $slack $cell]
    incr padded
  }
  puts "hold: $padded stream port registers padded to $margin ns of hold"
  return $padded
}

# Hold padding at the scan inputs in the shift mode, on the routed wires
# The ring chain enters u_cluster0 from scan_in[5] over a few buffers,
# against a cluster clock pin that the tree reaches late: on the route of
# e7bdee5 the shift mode at ff read -0.119 ns of hold at u_cluster0/
# scan_in[5] in the top's timing, and -0.100 ns at the flop inside flat,
# where the route of d064232 had read +0.025 ns flat. The repair of the
# shift mode passes over the scan wires: it reads the shift constraints
# over the functional ones, whose false paths from the scan inputs stay,
# so it never saw these paths. Here those false paths are taken off
# first, and then, on the wires of
# the corner given, under the shift constraints, each load of a scan input
# with less than the margin of hold slack gets a delay cell in front of
# it, with its net freed for the edit; the nets that changed are routed
# again. Returns the count.
proc pad_routed_shift_holds {inputs margin cell corner} {
  set block [ord::get_db_block]
  extract_corner $corner
  unset_path_exceptions -from [get_ports $inputs]
  read_sdc [file join [file dirname $::env(SDC_FILE)] $::shift_sdc_name]
  set loads {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $margin} {
      lappend loads [list $pin $slack]
    }
  }
  if {[llength $loads] == 0} {
    read_constraints
    puts "hold: no scan input load under $margin ns of shift hold at $corner"
    return 0
  }
  global_route -start_incremental
  set touched {}
  foreach entry $loads {
    lassign $entry pin slack
    set net [[sta::sta_to_db_pin $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name shift_hold -net_name shift_hold]
    $net setDoNotTouch $held
    lappend touched $net [[$buffer findITerm X] getNet]
    puts [format "hold: %s at %+.3f ns of shift hold slack at %s padded with %s" [get_full_name $pin] $slack $corner $cell]
  }
  read_constraints
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::report_dir 5_route_drc_shift_hold.rpt] -verbose 1
  puts "hold: [llength $loads] scan input loads padded to $margin ns of shift hold at $corner"
  return [llength $loads]
}

# Long signal nets routed within their allowance, on their bus's layers
# Without a bound, the detailed route had taken nets of the west margin,
# whose tracks are full, round through the channel east of u_cluster0, up
# to six times their span, and the repairs had sized their drivers for a
# fraction of that wire. A bound also puts such nets ahead of shorter ones,
# which give way. Nets under dont_touch, clock nets and the ring reset's
# nets keep the plan and layers that they were given.
#
# Unbounded in layer, the router had laid 357 mm of the 2,580 nets over
# 200 um on met1, whose resistance per um is four times met4's; one 863 um
# net of the band, buffered by the repair for the reach of met4 and met5,
# ran 744 um on met1 and reached its buffer at 0.505 ns of slew at ss. Each
# long net now takes the layer range of the bus that its repeater chain
# ends on (bus_layer_plan), and a net that no bus claims and that is longer
# than the repairs' longest unbuffered wire takes long_signal_layers.
proc repeater_cell {inst} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

# Terminal name of an end: INSTANCE/PIN, or PORT:NAME
proc end_name {term} {
  if {[string match *dbBTerm* $term]} {
    return PORT:[$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

# A station ends a path: a register, latch or clock gate, or a macro
proc station_cell {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# The station terminals that a net reaches through repeaters and at most
# gate_depth other gates, back to its drivers and on to its loads, as
# the bus plan's tables trace a bus from station to station
proc chain_ends {net gate_depth} {
  set ends {}
  foreach forward {0 1} {
    set depth [dict create $net 0]
    set queue [list $net]
    while {[llength $queue] > 0 && [dict size $depth] < 400} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set gates [dict get $depth $current]
      foreach bterm [$current getBTerms] {
        if {([$bterm getIoType] eq "OUTPUT") == $forward} {
          lappend ends [end_name $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {($forward && ![$iterm isInputSignal]) || (!$forward && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        if {[station_cell $inst]} {
          lappend ends [end_name $iterm]
          continue
        }
        set next_gates [expr {$gates + ([repeater_cell $inst] ? 0 : 1)}]
        if {$next_gates > $gate_depth} {
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward && ![$other isOutputSignal]) || (!$forward && ![$other isInputSignal])} {
            continue
          }
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {![dict exists $depth $next] || [dict get $depth $next] > $next_gates} {
            dict set depth $next $next_gates
            lappend queue $next
          }
        }
      }
    }
  }
  return $ends
}

# The first bus of bus_layer_plan whose terminals a net's chain ends on,
# or an empty string
proc net_bus {net plan gate_depth} {
  set ends [chain_ends $net $gate_depth]
  foreach entry $plan {
    lassign $entry bus layers patterns
    foreach end $ends {
      foreach pattern $patterns {
        if {[string match $pattern $end]} {
          return $bus
        }
      }
    }
  }
  return ""
}

# A net whose pins lie on both sides of a cluster in x crosses it, and the
# cluster blocks met1 to met4: such a net of a band bus had run round
# u_cluster0 and u_cluster1 along the die's edges, 3.2 mm for a span of
# 660 um, when held to met3-met4. The range of such a net reaches met5.
proc crosses_cluster {net} {
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [expr {[[$iterm getBBox] xMin] / 1000.0}]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [expr {[[$bterm getBBox] xMin] / 1000.0}]
  }
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  foreach span [macro_spans] {
    lassign $span x0 x1 kind
    if {$kind eq "cluster" && $west < $x0 && $east > $x1} {
      return 1
    }
  }
  return 0
}

proc bound_long_nets {span plan gate_depth long_span long_layers crossing_layer} {
  lassign [buffered_tree [shift_long_nets]] reset_nets
  set layers_of [dict create]
  foreach entry $plan {
    dict set layers_of [lindex $entry 0] [lindex $entry 1]
  }
  set counts [dict create]
  set bounded 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || $net in $reset_nets} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [net_span $net] <= $span * 1000} {
      continue
    }
    set bus [net_bus $net $plan $gate_depth]
    if {$bus ne ""} {
      set layers [dict get $layers_of $bus]
    } elseif {[net_span $net] > $long_span * 1000} {
      set bus other
      set layers $long_layers
    } else {
      set bus none
      set layers {}
    }
    if {$layers ne "" && [lindex [split $layers -] 1] ne $crossing_layer && [crosses_cluster $net]} {
      set layers [lindex [split $layers -] 0]-$crossing_layer
      dict incr counts crossing
    }
    dict incr counts $bus
    flow_bound_net_length [get_nets [string map {[ \[ ] \]} [$net getName]]] [net_route_allowance $net] $layers
    incr bounded
  }
  puts "routing: $bounded signal nets over $span um bounded to their route allowance"
  foreach entry $plan {
    set bus [lindex $entry 0]
    puts [format "routing: %-14s %-10s %5d nets" $bus [lindex $entry 1] [expr {[dict exists $counts $bus] ? [dict get $counts $bus] : 0}]]
  }
  puts [format "routing: %-14s %-10s %5d nets" "no bus" $long_layers [expr {[dict exists $counts other] ? [dict get $counts other] : 0}]]
  puts [format "routing: %-14s %-10s %5d nets" "no bus, short" any [expr {[dict exists $counts none] ? [dict get $counts none] : 0}]]
  puts [format "routing: %5d nets of these cross a cluster and reach %s" \
    [expr {[dict exists $counts crossing] ? [dict get $counts crossing] : 0}] $crossing_layer]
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

# Slew and load repair on the extracted wires of a routed layout, as an
# ECO: the repair works on the extraction at the slow corner, cells that
# it sized or added, and those that legalizing then moved, lose the wires
# of their nets, and the router wires those nets again. The repair on
# extracted wires of the flow had left 20 pins over the slew limit, which
# a plain repair on the same extraction brought to 2 by sizing 212 cells.
#
# Case analysis holds scan_en and test_mode in the functional mode, and
# the timer then prices no slew on their nets, which sign-off reads all
# the same: 7 scan enable pins at 0.72 ns went unseen. Both the count and
# the repair are made with the held ports let go, and the mode's
# constraints are read again behind them. The count is taken against the
# given aim, under the limit by what sign-off's extraction reads over the
# flow's on long nets.
proc held_free_slew_count {corner held_ports aim} {
  extract_corner $corner
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  set_max_transition $aim [current_design]
  set count [sta::max_slew_violation_count]
  read_constraints
  return $count
}

proc repair_routed_slew {corner margins held_ports} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  extract_corner $corner
  global_route -start_incremental
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  flow_repair_design {*}$margins
  read_constraints
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] \
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $::report_dir 5_route_drc_slew.rpt] -verbose 1
  puts "slew repair: [llength $touched] nets wired again"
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

# Cluster outputs that the repairs of the tree's stage left on long nets
# The tree's stage had taken the return lane u_cluster0/lane_scan_out[5]
# through a repeater 950 um away, and the cluster's output, sized for its
# budget's 40 fF, reached it at 0.71 ns of slew at ss.
guard_long_outputs [lmap cluster $clusters {lindex $cluster 0}] $output_guard_span $output_guard_buffer
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Global route
bound_long_nets $bounded_net_span $bus_layer_plan $bus_gate_depth $long_net_length $long_signal_layers $crossing_layer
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
buffer_cluster_clock_pins global_routing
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
pad_port_holds $stream_port_inputs $port_hold_margin $port_hold_cell
estimate_parasitics -global_routing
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

# Slew and timing on the final wires
# The guards and the antenna repair route nets again after the last round
# of repair, and a net that comes back longer is left as it is: with the
# buses held to their layers, 129 pins were over their slew limit on the
# flow's own extraction at ss when the stage ended, up to 0.72 ns, and 160
# in sign-off, whose extraction reads up to a fifth more slew on such nets.
# While a pin is over its limit, each round repairs slew and load on the
# extracted wires with the repairs' margins, wires the nets that changed
# again, and repairs the antennas of what it routed. One such round left
# two nets at 0.505 and 0.514 ns in sign-off, which the flow's extraction
# read under 0.5 ns.
for {set round 1} {$round <= $final_repair_rounds} {incr round} {
  set late [held_free_slew_count [lindex $timing_corners 0] $held_ports $final_slew_aim]
  puts "5_route: round $round, $late pins over $final_slew_aim ns of slew at [lindex $timing_corners 0] on extracted wires"
  if {$late == 0} {
    break
  }
  repair_routed_slew [lindex $timing_corners 0] $repair_design_margins $held_ports
  repair_routed_antennas $diode_cell $antenna_rounds $antenna_margin 1
}
if {[pad_routed_shift_holds {scan_in*} $shift_hold_margin $shift_hold_cell [lindex $timing_corners end]] > 0} {
  repair_routed_antennas $diode_cell $antenna_rounds $antenna_margin 1
}
set late [held_free_slew_count [lindex $timing_corners 0] $held_ports $final_slew_aim]
puts "5_route: $late pins over $final_slew_aim ns of slew at [lindex $timing_corners 0] on extracted wires at the end"

report_corners 5_route extracted
set summary [open [file join $report_dir 5_route_timing.txt] a]
puts $summary [format "%-26s %d" slew_over_aim_[lindex $timing_corners 0] $late]
close $summary
report_clock_branches 5_route extracted
lassign [report_route_checks 5_route] antennas markers
report_cells 5_route
stop_on_markers 5_route $markers
save_stage 5_route
