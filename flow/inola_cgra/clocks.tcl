# ==========================================================================
# clocks.tcl : inola_cgra macro clock pins and clock branch report
# ==========================================================================

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# Clock pins of every SRAM, taken off their net
# The tree builder puts macro pins on a tree of their own, which clocked the
# SRAMs of a sky130 top 1.5 ns before its registers, so the SRAMs join the
# register tree once it stands. Where a clock gate drives the SRAM's clock
# pin, the gate's clock input is taken off instead, so that the gate stays
# the last stage in front of the macro.
proc detach_sram_clocks {} {
  set detached {}
  foreach column $::sram_columns {
    foreach macro [lrange $column 1 2] {
      set inst [[ord::get_db_block] findInst [flat_instance $macro]]
      set pin [$inst findITerm $::sram_clock_pin]
      set gate [sram_clock_gate $pin]
      set iterm [expr {$gate ne "" ? [$gate findITerm $::sram_gate_clock_pin] : $pin}]
      lappend detached [list $iterm [[$iterm getNet] getName] $gate $pin]
      $iterm disconnect
    }
  }
  return $detached
}

# Clock gate that drives an SRAM clock pin, or nothing
proc sram_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [regexp {dlclkp} [[[$candidate getInst] getMaster] getName]]} {
      return [$candidate getInst]
    }
  }
  return ""
}

# Clock buffers whose output reaches register clock pins directly
proc leaf_buffers {clock_port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {__clkbuf_} [$master getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getMaster]
      if {[$load isSequential] && [[$iterm getMTerm] getName] eq "CLK" && ![regexp {dlclkp} [$load getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [ungated_source [$inst findITerm A]] eq $clock_port} {
      lappend leaves $inst
    }
  }
  return $leaves
}

# Clock port that reaches an input through buffers and inverters alone
# A branch behind a clock gate returns nothing: an SRAM hung there would be
# clocked only in the cycles its gate opens.
proc ungated_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return ""
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Loads of a clock's net beyond the reach get a strong buffer of their own
# The ring clock's small tree hops over the clusters, where no row takes a
# buffer, and a hop shared with near loads put a 1.5 ns edge on it at tt.
# The core clock's tree is left alone: the extra stage on its hops put
# its cluster branches 0.65 ns apart.
proc isolate_far_clock_loads {clock_name reach cell} {
  set block [ord::get_db_block]
  set isolated 0
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]]
        || ![string match "*_$clock_name" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 3} {
      continue
    }
    lassign [$inst getLocation] x y
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $reach * 1000} {
        lappend far [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $far -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_hop -net_name clock_hop
    incr isolated
  }
  puts "clock: $isolated $clock_name nets give their loads beyond $reach um a buffer of their own"
}

# Leaf buffers of a wide spread of registers sized up
proc size_long_leaves {span cell} {
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]] || [$inst getMaster] eq $master} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$extent > $span} {
      $inst swapMaster $master
      incr sized
    }
  }
  puts "clock: $sized leaf buffers over registers spread wider than $span um sized up to $cell"
}

# Each detached pin driven by a buffer of its own beside the nearest leaf
# buffer of the register tree, from that buffer's input, so that the SRAM
# sees the latency of the registers around it. A detached clock gate stands
# behind that buffer, sized to gate_name and placed beside it at the
# macro's clock pin, as the tree's last stage in front of the macro. The
# gate takes the buffer's output rather than the leaf's input net: hung on
# that net over up to 600 um of wire, the gate's small clock input drew 24
# antenna diodes, and the net reached it at 0.52 ns of slew at ss.
proc hang_on_tree {detached clock_port buffer_name gate_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set gate_master [[ord::get_db] findMaster $gate_name]
  set leaves [leaf_buffers $clock_port]
  if {[llength $leaves] == 0} {
    error "clock $clock_port has no leaf buffer to hang macros on"
  }
  lassign [band_box] memory_west band_low memory_east band_high
  foreach entry $detached {
    lassign $entry iterm net_name gate pin
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {min(max($y, round($band_low * 1000) + 3000), round($band_high * 1000) - 6000)}]
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
    set name [string map {. _ / _} [[$pin getInst] getName]]_clock
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {$gate ne ""} {
      $gate swapMaster $gate_master
      $gate setLocation [expr {$x + [$master getWidth]}] $y
      $gate setPlacementStatus PLACED
    }
    puts [format "clock: %s hung beside %s, %.0f um away%s" [[$pin getInst] getName] \
      [$nearest getName] [expr {$best / 1000.0}] [expr {$gate ne "" ? ", behind [$gate getName]" : ""}]]
  }
}

# ==========================================================================
# Branch report
# ==========================================================================

# Arrival of the rising clock edge at one pin, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delay of a hardened block's clock pin, from its timing view
# The first entry of the rising max_clock_tree_path table is taken, which
# is its value at the sharpest input edge.
proc block_insertion_delay {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\(\"?$pin_name\"?\\)" $text found]} {
    error "$lib_file has no pin $pin_name"
  }
  set start [lindex $found 0]
  set end [string first "pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set group [string range $text $start $end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $group -> delay]} {
    return 0.0
  }
  return $delay
}

# Latency of each branch of each clock at each corner
# Branches are the top's registers, the ring's port registers among them,
# the SRAM clock pins and each cluster, whose pin arrival counts with the
# insertion delay of its timing view. With extracted wires each corner is
# timed on its own extraction; the slow corner's figures had been read on
# the fast corner's extraction, the last one made, which put the ring
# tree's latest registers 1 ns early.
proc report_clock_branches {stage {wires estimated}} {
  set port_names [lmap inst [port_registers $::ring_port_inputs $::ring_port_outputs] {string map {\\ {}} [$inst getName]}]
  set lines [dict create]
  foreach corner $::corners {
    if {$wires eq "extracted"} {
      extract_corner $corner
    }
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set branches [dict create]
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "u_cluster*" $name]} {
          continue
        }
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          dict lappend branches registers $arrival
          if {[string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] in $port_names} {
            dict lappend branches "port registers" $arrival
          }
        }
      }
      foreach column $::sram_columns {
        foreach macro [lrange $column 1 2] {
          set pin [get_pins [flat_instance $macro]/$::sram_clock_pin]
          set arrival [clock_arrival $pin $clock $corner]
          if {$arrival ne ""} {
            dict lappend branches srams $arrival
          }
        }
      }
      set insertion [block_insertion_delay [file join $::env(ABSTRACT_DIR) cgra_cluster_$corner.lib] $clock_name]
      foreach cluster $::clusters {
        set name [lindex $cluster 0]
        set arrival [clock_arrival [get_pins $name/$clock_name] $clock $corner]
        if {$arrival ne ""} {
          dict lappend branches "$name pin" $arrival
          dict lappend branches "$name registers" [expr {$arrival + $insertion}]
        }
      }
      set means {}
      set text {}
      dict for {branch times} $branches {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {![string match "* pin" $branch]} {
          lappend means $mean
        }
        lappend text [format "%-10s %-14s %-26s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $corner $branch \
          [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
      }
      if {[llength $means] > 0} {
        set means [lsort -real $means]
        lappend text [format "%-10s %-14s %-26s %6s %8.3f %8s %8.3f %8.3f" $clock_name $corner "spread of branch means" \
          "" [lindex $means 0] "" [lindex $means end] [expr {[lindex $means end] - [lindex $means 0]}]]
      }
      dict set lines $clock_name $corner $text
    }
  }
  set report [open [file join $::report_dir ${stage}_branches.txt] w]
  puts $report [format "%-10s %-14s %-26s %6s %8s %8s %8s %8s" clock corner branch sinks min_ns mean_ns max_ns skew_ns]
  dict for {clock_name by_corner} $lines {
    dict for {corner text} $by_corner {
      puts $report [join $text \n]
    }
  }
  close $report
}

# ==========================================================================
# Cluster clock pins
# ==========================================================================

# Mean arrival of the top's own register clock pins of one clock
proc top_register_latency {clock corner} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![string match "u_cluster*" [get_full_name $pin]]} {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival ne ""} {
        lappend times $arrival
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clusters whose registers the tree reaches later than the top's by over
# the limit take their clock one tree level earlier: the buffer that drives
# the cluster pin alone moves to the input net of the buffer ahead of it.
# The tree builder balances these pins on estimated wires, and the long
# met5 hop over the neighbouring cluster to an end cluster's pin comes out
# a level slower once routed.
proc hasten_late_clusters {clock_name corner limit} {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_name]
  set target [top_register_latency $clock $corner]
  set insertion [block_insertion_delay [file join $::env(ABSTRACT_DIR) cgra_cluster_$corner.lib] $clock_name]
  foreach cluster $::clusters {
    set name [lindex $cluster 0]
    set arrival [clock_arrival [get_pins $name/$clock_name] $clock $corner]
    set late [expr {$arrival + $insertion - $target}]
    if {$late <= $limit} {
      puts [format "clock: %s %s registers %+.3f ns from the top's, left as built" $name $clock_name $late]
      continue
    }
    set pin_net [[[$block findInst $name] findITerm $clock_name] getNet]
    set driver [lindex [lmap iterm [$pin_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set leaf [$driver getInst]
    if {[$leaf isDoNotTouch]} {
      puts [format "clock: %s %s registers %+.3f ns from the top's, on a held branch of its own" $name $clock_name $late]
      continue
    }
    set upper_net [[$leaf findITerm A] getNet]
    set parent [lindex [lmap iterm [$upper_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      $iterm getInst
    }] 0]
    if {[llength [$pin_net getITerms]] != 2 || $parent eq "" || [$parent findITerm A] eq "NULL"} {
      puts [format "clock: %s %s registers %+.3f ns from the top's, and its pin has no buffer of its own" $name $clock_name $late]
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[$parent findITerm A] getNet]
    puts [format "clock: %s %s registers %+.3f ns from the top's, %s moved ahead of %s" \
      $name $clock_name $late [$leaf getName] [$parent getName]]
  }
}

# ==========================================================================
# Shift mode
# ==========================================================================

# Repair under the shift constraints, read over the functional ones
# Under test_mode both resets reach every register straight from their
# pins, within one core period, and scan_in of the ring chain enters a
# cluster with no register between; the functional constraints time
# neither. The setup repair only adds and sizes up cells on the failing
# paths, since the shift mode's slow clocks would otherwise have it give
# back the functional mode's buffers and sizes, and it keeps a margin for
# the long reset wires of the route. Sign-off prices the ring clock's hop
# to u_cluster0 up to 1.2 ns slower than the flow's extraction, so the ring
# clock's hold paths, in this mode nearly all on chain 7's scan path, keep
# that much in hand. The functional constraints are read again afterwards.
proc repair_shift_mode {wires} {
  read_sdc [file join [file dirname $::env(SDC_FILE)] $::shift_sdc_name]
  set_clock_uncertainty -hold $::shift_ring_hold_margin [get_clocks ring_clk]
  estimate_parasitics -$wires
  repair_timing -hold -hold_margin $::hold_margin
  repair_timing -setup -skip_pin_swap -skip_size_down -skip_buffer_removal {*}[flow_few_cells_options] -setup_margin $::shift_setup_margin
  read_constraints
  estimate_parasitics -$wires
}

# Slew and load repair of the nets that case analysis holds
# scan_en and test_mode are constant in both modes' constraints, so the
# repair passes over their nets behind the port buffers, which reach
# thousands of scan and clock gate pins. They are freed for this repair
# alone, and the functional constraints are read again afterwards.
proc repair_held_nets {ports wires} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -$wires
  flow_repair_design {*}$::repair_design_margins
  read_constraints
  estimate_parasitics -$wires
}

# Names of the nets of the held ports' buffer trees
# The walk starts behind each port's own buffer, which stays under
# dont_touch at its pin and would stop it there.
proc held_tree_nets {ports} {
  set block [ord::get_db_block]
  set starts {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    lappend starts $net
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend starts [$output getNet]
      }
    }
  }
  lassign [buffered_tree $starts] tree
  return [lmap net $tree {$net getName}]
}


# ==========================================================================
# Ring clock at the north-west pins
# ==========================================================================

# Registers on the paths of the given input and output ports
proc port_registers {inputs outputs} {
  set block [ord::get_db_block]
  set cells [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
  set found {}
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

# Cluster whose clock pin lies nearest the clock's port
proc nearest_cluster_pin {clock_port} {
  set block [ord::get_db_block]
  set port_box [[$block findBTerm $clock_port] getBBox]
  set nearest ""
  set best 1e18
  foreach cluster $::clusters {
    set iterm [[$block findInst [lindex $cluster 0]] findITerm $clock_port]
    set box [$iterm getBBox]
    set distance [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  return $nearest
}

# Clock pins of the ring's port registers and of the nearest cluster, taken
# off their net ahead of the tree
# The tree builder had reached these sinks, which stand beside the ring
# pins, through a return hop of a millimetre from the band's registers, and
# that hop came out 1.6 ns later than the mean of the top's ring registers
# at sign-off.
proc detach_port_sinks {clock_port} {
  set registers [port_registers $::ring_port_inputs $::ring_port_outputs]
  set detached {}
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    lappend detached $iterm
  }
  set cluster_pin [nearest_cluster_pin $clock_port]
  $cluster_pin disconnect
  puts "clock: [llength $registers] port registers and [[$cluster_pin getInst] getName]/$clock_port taken off $clock_port ahead of the tree"
  return [list $detached $cluster_pin]
}

proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [driver_output $inst] connect $net
  return $inst
}

proc output_net {inst} {
  return [[driver_output $inst] getNet]
}

# Branch of the port sinks, fed from the clock port
# A chain of delay cells beside the pin ends in leaf buffers, one for each
# group of port registers in height order. The nearest cluster's pin gets a
# buffer of its own, hung on the chain where it meets the cluster's
# insertion delay; its wire runs over that cluster. The chain starts with
# one stage and is matched to the tree by match_port_branch.
proc build_port_branch {clock_port detached} {
  lassign $detached registers cluster_pin
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port_box [[$block findBTerm $clock_port] getBBox]
  set x [expr {max(([$port_box xMin] + [$port_box xMax]) / 2000.0, [$core xMin] / 1000.0 + 2.0)}]
  set port_net [[$block findBTerm $clock_port] getNet]

  # Leaves over the registers, the chain between them
  set placed {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] register_x register_y
    lappend placed [list $register_y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr {int(ceil([llength $placed] / double($::port_leaf_size)))}]
  set leaves {}
  set leaf_heights {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $::port_leaf_size}] [expr {($group + 1) * $::port_leaf_size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] register_x register_y
      set sum_x [expr {$sum_x + $register_x / 1000.0}]
      set sum_y [expr {$sum_y + $register_y / 1000.0}]
    }
    set leaf [new_cell $::port_leaf_cell ${clock_port}_port_leaf_$group \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    foreach member $members {
      [lindex $member 1] connect [output_net $leaf]
    }
    lappend leaves $leaf
    lappend leaf_heights [expr {$sum_y / [llength $members]}]
  }
  set y [expr {[tcl::mathop::+ {*}$leaf_heights] / [llength $leaf_heights]}]
  set stage [new_cell $::port_branch_cell ${clock_port}_port_branch_1 $x $y]
  [$stage findITerm A] connect $port_net
  foreach leaf $leaves {
    [$leaf findITerm A] connect [output_net $stage]
  }

  # The cluster's buffer stands beside the chain, so that the delay cells
  # drive no long wire: its own output runs down the margin and over the
  # cluster to the pin (a buffer at the pin's height left 0.2 pF on a
  # delay cell and a 1.53 ns edge at ss).
  set hop [new_cell $::port_leaf_cell ${clock_port}_port_cluster $x $y]
  [$hop findITerm A] connect $port_net
  $cluster_pin connect [output_net $hop]
  puts "clock: $clock_port port branch with $groups leaves and a buffer for [[$cluster_pin getInst] getName]"
}

# Stages of the port branch in order from the port, its leaves and the
# cluster's buffer
proc port_branch {clock_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set stages {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match "${clock_port}_port_branch_*" [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend stages $next
    set net [output_net $next]
  }
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[string match "${clock_port}_port_leaf_*" [[$iterm getInst] getName]]} {
      lappend leaves [$iterm getInst]
    }
  }
  return [list $stages $leaves [$block findInst ${clock_port}_port_cluster]]
}

proc sta_pin {inst pin} {
  return [get_pins [string map {[ \[ ] \]} [$inst getName]]/$pin]
}

# Mean arrival at the clock pins of registers on the given nets, and at the
# top's other registers of the clock
proc branch_arrivals {clock leaves corner} {
  set leaf_pins {}
  foreach leaf $leaves {
    foreach iterm [[output_net $leaf] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend leaf_pins [get_full_name [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
      }
    }
  }
  set on_branch {}
  set others {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match "u_cluster*" $name]} {
      continue
    }
    set arrival [clock_arrival $pin [get_clocks $clock] $corner]
    if {$arrival eq ""} {
      continue
    }
    if {$name in $leaf_pins} {
      lappend on_branch $arrival
    } else {
      lappend others $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$on_branch] / [llength $on_branch]}] \
    [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

# Chain of the port branch made this many stages long at its end
proc set_port_branch_length {clock_port length} {
  while {1} {
    lassign [port_branch $clock_port] stages leaves hop
    set last [lindex $stages end]
    if {[llength $stages] < $length} {
      lassign [$last getLocation] x y
      set stage [new_cell $::port_branch_cell ${clock_port}_port_branch_[expr {[llength $stages] + 1}] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0 - 2.72}]]
      foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect [output_net $stage]
      }
      [$stage findITerm A] connect [output_net $last]
    } elseif {[llength $stages] > $length} {
      set previous [output_net [lindex $stages end-1]]
      foreach leaf $leaves {
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $previous
      }
      if {[[$hop findITerm A] getNet] eq [output_net $last]} {
        [$hop findITerm A] disconnect
        [$hop findITerm A] connect $previous
      }
      set net [output_net $last]
      odb::dbInst_destroy $last
      odb::dbNet_destroy $net
    } else {
      return
    }
  }
}

# Port branch matched to the tree at one corner
# Stages are added to or taken off the end of the chain, and the length
# that brings the port registers nearest the mean of the top's other
# registers of the clock is kept. The cluster's buffer then moves to the
# point of the chain where the cluster's registers, its pin's arrival plus
# the insertion delay of its timing view, come nearest that mean. Its load
# slows the stage that drives it, so both are matched again until the
# buffer stays where it is.
proc match_port_branch {clock_port corner wires} {
  hold_port_branch $clock_port 0
  for {set pass 0} {$pass < 4} {incr pass} {
    match_port_length $clock_port $corner $wires
    if {![move_cluster_tap $clock_port $corner $wires]} {
      break
    }
  }
  estimate_parasitics -$wires
  lassign [port_branch $clock_port] stages leaves hop
  lassign [branch_arrivals $clock_port $leaves $corner] arrival target
  set cluster [cluster_of_hop $hop]
  set insertion [block_insertion_delay [file join $::env(ABSTRACT_DIR) cgra_cluster_$corner.lib] $clock_port]
  set cluster_registers [expr {[clock_arrival [get_pins $cluster/$clock_port] [get_clocks $clock_port] $corner] + $insertion}]
  puts [format "clock: %s port branch of %d stages, port registers at %.3f ns and %s registers at %.3f ns against a mean of %.3f ns at %s" \
    $clock_port [llength $stages] $arrival $cluster $cluster_registers $target $corner]
  hold_port_branch $clock_port 1
}

proc match_port_length {clock_port corner wires} {
  set tried [dict create]
  while {1} {
    lassign [port_branch $clock_port] stages leaves hop
    estimate_parasitics -$wires
    lassign [branch_arrivals $clock_port $leaves $corner] arrival target
    set error [expr {$arrival - $target}]
    dict set tried [llength $stages] $error
    puts [format "clock: %s port branch of %d stages, port registers %+.3f ns from the mean" $clock_port [llength $stages] $error]
    if {$error < 0} {
      set next [expr {[llength $stages] + 1}]
    } else {
      set next [expr {max(1, [llength $stages] - 1)}]
    }
    if {[dict exists $tried $next] || [dict size $tried] >= 40} {
      set best [llength $stages]
      dict for {count gap} $tried {
        if {abs($gap) < abs([dict get $tried $best])} {
          set best $count
        }
      }
      set_port_branch_length $clock_port $best
      return
    }
    set_port_branch_length $clock_port $next
  }
}

proc cluster_of_hop {hop} {
  foreach iterm [[output_net $hop] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [[$iterm getInst] getName]
    }
  }
  error "the port branch's cluster buffer drives no cluster"
}

# Cluster's buffer moved to the best point of the chain; 1 if it moved
proc move_cluster_tap {clock_port corner wires} {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_port]
  lassign [port_branch $clock_port] stages leaves hop
  estimate_parasitics -$wires
  lassign [branch_arrivals $clock_port $leaves $corner] arrival target
  set cluster [cluster_of_hop $hop]
  set insertion [block_insertion_delay [file join $::env(ABSTRACT_DIR) cgra_cluster_$corner.lib] $clock_port]
  set hop_delay [expr {[clock_arrival [get_pins $cluster/$clock_port] $clock $corner] \
    - [clock_arrival [sta_pin $hop A] $clock $corner]}]
  set taps [list [list [[$block findBTerm $clock_port] getNet] [clock_arrival [get_ports $clock_port] $clock $corner]]]
  foreach stage $stages {
    lappend taps [list [output_net $stage] [clock_arrival [sta_pin $stage X] $clock $corner]]
  }
  set best ""
  set best_gap 1e9
  foreach tap $taps {
    lassign $tap net at
    set gap [expr {abs($at + $hop_delay + $insertion - $target)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best $net
    }
  }
  if {$best eq [[$hop findITerm A] getNet]} {
    return 0
  }
  [$hop findITerm A] disconnect
  [$hop findITerm A] connect $best
  return 1
}

# Cells of the port branch held from the repairs, or freed for matching
proc hold_port_branch {clock_port held} {
  lassign [port_branch $clock_port] stages leaves hop
  foreach inst [concat $stages $leaves [list $hop]] {
    $inst setDoNotTouch $held
  }
}

# Nets of a clock's tree that span more than the reach run on the upper
# layers, so that the hops over the clusters take met5 rather than the
# narrow rows of met1 to met3 between the clusters and the die's edge,
# which the router chose before and sign-off priced 0.2 to 0.5 ns slower
# than the flow.
proc lift_long_clock_nets {clock_port reach layers} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set lifted {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[net_span $net] > $reach * 1000} {
      lappend lifted [get_nets [$net getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        lappend queue [$output getNet]
      }
    }
  }
  foreach net $lifted {
    flow_bound_net_length $net [net_route_allowance [$block findNet [get_full_name $net]]] $layers
  }
  puts "clock: [llength $lifted] $clock_port nets over $reach um run on $layers, each within its route allowance"
}

# Clock drivers copied where their load is over the cell's table load
# A clock net's load is its pins and its wire, the wire with the route
# allowance, on the estimate of the stage. Where that is over the load at
# which the driving cell gives 0.35 ns at ss (settings_band.tcl), the
# loads along the net's longer side are cut in two, and the half farther
# from the driver moves to a copy of the driver beside it, fed from the
# driver's own input net, so that the branch gains no level and the input
# net no wire. A leaf buffer's parent had driven 13
# clkbuf_16 leaves and two SRAM clock buffers over 1,400 um of met4 and
# met5, 0.42 pF and a 0.63 ns edge at sign-off. A clock buffer of a size
# that the table lacks, or one over its table load, first takes the
# smallest clock buffer of the table whose load covers its own: the tree
# builder had left a clkbuf_4 on a 530 um net to four leaf buffers and an
# SRAM clock buffer, 0.18 pF and a 0.87 ns edge at sign-off. Given nets,
# their buffers are judged alike in place of the clock nets', each in its
# own family of the table, and a buffer that the table lacks only over the
# family's smallest table load: routed, the scan enable net of the bank and
# manager flops had reached 0.41 pF behind one clkbuf_16, 56 pins at
# 0.66 ns in sign-off. A clock net that reaches register clock pins, a
# leaf, is judged on the leaf table instead (settings_band.tcl), which
# keeps those pins within sign-off's clock slew limit at tt: a clkbuf_16
# leaf at 0.157 pF, within the ss table, had put four registers 300 um
# apart at 169 ps at tt. Returns the count of copies.
proc split_heavy_clock_nets {wires passes {nets {}}} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set copies 0
  set sized 0
  set wanted [dict create]
  foreach name $nets {
    dict set wanted $name 1
  }
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {$wires eq "extracted"} {
      extract_corner [lindex $::timing_corners 0]
    } else {
      estimate_parasitics -$wires
    }
    set heavy {}
    set sized_before $sized
    foreach inst [$block getInsts] {
      set master_name [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
      set family [expr {[llength $nets] > 0 ? [lindex [split $master_name _] 0] : "clkbuf"}]
      if {$family ni {buf clkbuf inv clkinv} || ![string match ${family}_* $master_name] || [$inst isDoNotTouch]} {
        continue
      }
      set output [driver_output $inst]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} {
        continue
      }
      if {[llength $nets] > 0 ? ![dict exists $wanted [$net getName]] : [$net getSigType] ne "CLOCK"} {
        continue
      }
      set sta_net [get_nets -of_objects [sta_pin $inst [[$output getMTerm] getName]]]
      set load [expr {([$sta_net pin_capacitance $scene max] \
        + $::route_length_factor * [$sta_net wire_capacitance $scene max]) * 1e12}]

      # Extracted wires give the timer no wire capacitance of a net, so the
      # routed length is priced at met4's value, which the lower layers
      # come near. Read as zero, it had left 57 scan enable pins behind one
      # clkbuf_16 at 0.38 pF.
      if {$wires eq "extracted" && [$net getWire] ne "NULL"} {
        set routed_um [expr {[[$net getWire] getLength] / 1000.0}]
        set load [expr {[$sta_net pin_capacitance $scene max] * 1e12 + $routed_um * $::routed_capacitance_per_um}]
      }
      # An inverter drives about what the buffer of its size does, and is
      # split rather than sized, so that the tree keeps its polarity.
      set twin [string map {clkinv_ clkbuf_ inv_ buf_} $master_name]
      set table [expr {[llength $nets] == 0 && [drives_register_clocks $net] ? $::clock_leaf_reach : $::repeater_reach}]
      if {[dict exists $table $master_name]} {
        set limit [dict get $table $master_name load]
      } elseif {$family in {inv clkinv}} {
        set limit [expr {[dict exists $::repeater_reach $twin] ? [dict get $::repeater_reach $twin load] \
          : [dict get $::repeater_reach buf_8 load]}]
      } elseif {$family eq "clkbuf"} {
        set limit 0.0
      } else {
        set limit [dict get $::repeater_reach [clock_cell_for_load 0.0 $family] load]
      }
      if {$load <= $limit} {
        continue
      }
      set larger [expr {$family in {inv clkinv} ? $master_name : [clock_cell_for_load $load $family $table]}]
      if {$larger ne $master_name} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$larger]
        puts [format "clock: %s drives %.3f pF, %s to %s" [$inst getName] $load $master_name $larger]
        incr sized
      } elseif {[llength [$net getITerms]] > 2} {
        lappend heavy [list $inst $load]
      }
    }
    if {[llength $heavy] == 0 && $sized == $sized_before} {
      break
    }
    foreach entry $heavy {
      lassign $entry inst load
      set net [[driver_output $inst] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [list {*}[pin_centre $iterm] $iterm]
        }
      }
      set xs [lmap entry $loads {lindex $entry 0}]
      set ys [lmap entry $loads {lindex $entry 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      lassign [$inst getLocation] x_driver y_driver
      set coordinate [expr {$axis == 0 ? $x_driver / 1000.0 : $y_driver / 1000.0}]
      set sorted [lsort -real -index $axis $loads]
      set half [expr {[llength $sorted] / 2}]
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      set mean_low [expr {[tcl::mathop::+ {*}[lmap entry $low {lindex $entry $axis}]] / [llength $low]}]
      set mean_high [expr {[tcl::mathop::+ {*}[lmap entry $high {lindex $entry $axis}]] / [llength $high]}]
      set far [expr {abs($mean_high - $coordinate) >= abs($mean_low - $coordinate) ? $high : $low}]
      set x [expr {$x_driver / 1000.0}]
      set y [expr {$y_driver / 1000.0}]
      set name [$inst getName]_copy
      set suffix 0
      while {[$block findInst $name$suffix] ne "NULL"} {
        incr suffix
      }
      set copy [new_cell [[$inst getMaster] getName] $name$suffix $x $y]
      [output_net $copy] setSigType [$net getSigType]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      foreach entry $far {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect [output_net $copy]
      }
      puts [format "clock: %s drives %.3f pF, %d of its %d loads moved to %s" \
        [$inst getName] $load [llength $far] [llength $loads] [$copy getName]]
      incr copies
    }
  }
  puts "split: $sized buffers sized up, $copies copies"
  return $copies
}

# Whether a net reaches the clock pin of a register of the standard cells
# or of a cluster, as a leaf net of a clock tree does
proc drives_register_clocks {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] ? [is_cluster_clock_pin $iterm] : [$master isSequential])} {
      return 1
    }
  }
  return 0
}

proc is_cluster_clock_pin {iterm} {
  return [expr {[[[$iterm getInst] getMaster] getName] eq "cgra_cluster" && [[$iterm getMTerm] getName] in {clk ring_clk}}]
}

# Cluster clock pins given a buffer of their own near the pin
# A cluster's clock pin is held to the leaf table like a register's. Where
# it is the only load of a buffer that the table already gives its
# strongest cell, and the pin and the wire still weigh more than that
# cell's table load, a buffer of that cell goes in on the row at the pin's
# height nearest the pin, on the side of the cluster that faces the
# driver, so that the pin keeps only the wire from there. The ring clock's
# hop to u_cluster0 had reached its pin over 590 um, with the cluster's
# 0.058 pF, at 165 ps at tt in sign-off. The channels between clusters
# have no rows, so a pin there is reached across one cluster at least, and
# a buffer that comes no nearer the pin than its driver is left out.
# Returns the count of buffers.
proc buffer_cluster_clock_pins {wires} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  estimate_parasitics -$wires
  set strongest [clock_cell_for_load 1e9 clkbuf $::clock_leaf_reach]
  set limit [dict get $::clock_leaf_reach $strongest load]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$strongest]
  set added 0
  foreach cluster $::clusters {
    set inst [$block findInst [lindex $cluster 0]]
    foreach port {clk ring_clk} {
      set pin [$inst findITerm $port]
      set net [$pin getNet]
      set iterms [$net getITerms]
      set driver [lindex [lmap iterm $iterms {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
      }] 0]
      if {[llength $iterms] != 2 || $driver eq "" || [$driver getMaster] ne $master} {
        continue
      }
      set sta_net [get_nets -of_objects [sta_pin $inst $port]]
      set load [expr {([$sta_net pin_capacitance $scene max] \
        + $::route_length_factor * [$sta_net wire_capacitance $scene max]) * 1e12}]
      if {$load <= $limit} {
        puts [format "clock: %s/%s %.3f pF, within %s's leaf load" [$inst getName] $port $load $strongest]
        continue
      }
      lassign [pin_centre $pin] pin_x pin_y
      lassign [$driver getLocation] driver_x driver_y
      set driver_x [expr {$driver_x / 1000.0}]
      set driver_y [expr {$driver_y / 1000.0}]
      set place [row_beside_block $inst $master $pin_x $pin_y $driver_x $driver_y]
      set reach [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
      if {$place eq "" || [lindex $place 2] > $reach - $::cluster_pin_buffer_gain} {
        puts [format "clock: %s/%s %.3f pF over %s's leaf load, no row nearer the pin than its driver" \
          [$inst getName] $port $load $strongest]
        continue
      }
      lassign $place x y distance
      set buffer [new_cell [$master getName] [$inst getName]_${port}_pin_buffer $x $y]
      $pin disconnect
      [$buffer findITerm A] connect $net
      $pin connect [output_net $buffer]
      puts [format "clock: %s/%s %.3f pF over %s's leaf load, buffered %.0f um from the pin in place of %.0f um" \
        [$inst getName] $port $load $strongest $distance $reach]
      incr added
    }
  }
  return $added
}

# Place on the row at a pin's height, outside the block, nearest the
# driver: x, y and the distance to the pin, or nothing
proc row_beside_block {inst master pin_x pin_y driver_x driver_y} {
  set box [$inst getBBox]
  set width [expr {[$master getWidth] / 1000.0}]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] / 1000.0 > $pin_y || [$row_box yMax] / 1000.0 < $pin_y} {
      continue
    }
    set low [expr {[$row_box xMin] / 1000.0}]
    set high [expr {[$row_box xMax] / 1000.0 - $width}]
    set x [expr {min(max($pin_x, $low), $high)}]
    if {$x + $width > [$box xMin] / 1000.0 && $x < [$box xMax] / 1000.0} {
      continue
    }
    set y [expr {[$row_box yMin] / 1000.0}]
    set cost [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 3]} {
      set best [list $x $y [expr {abs($pin_x - $x) + abs($pin_y - $y)}] $cost]
    }
  }
  return [lrange $best 0 2]
}

# Output pin of a buffer or an inverter
proc driver_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

# Smallest buffer of a family of the reach table whose load covers the
# given load in pF, else the strongest
proc clock_cell_for_load {load {family clkbuf} {table {}}} {
  if {$table eq ""} {
    set table $::repeater_reach
  }
  set best ""
  set best_load 0.0
  set strongest ""
  set strongest_load 0.0
  dict for {cell entry} $table {
    if {![string match ${family}_* $cell]} {
      continue
    }
    set cell_load [dict get $entry load]
    if {$cell_load >= $load && ($best eq "" || $cell_load < $best_load)} {
      set best $cell
      set best_load $cell_load
    }
    if {$cell_load > $strongest_load} {
      set strongest $cell
      set strongest_load $cell_load
    }
  }
  return [expr {$best ne "" ? $best : $strongest}]
}

# ==========================================================================
# Long nets of the shift mode
# ==========================================================================

# Nets behind the given nets through buffers, inverters and the bypass input
# of the reset test muxes, and the buffers among them that a repair put in
# A buffer on a port's own net and cells under dont_touch stay, and the
# walk stops at them.
proc buffered_tree {nets} {
  set seen {}
  set buffers {}
  set queue $nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch]} {
        continue
      }
      if {[regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} $master]} {
        if {[llength [$net getBTerms]] == 0} {
          lappend buffers $inst
        }
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {__mux2_[0-9]+$} $master] && [[$iterm getMTerm] getName] eq "A1"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $seen $buffers]
}

# Ring reset buffered afresh on the upper layers
# The nets behind the port lose the buffers of earlier repairs, and what
# remains runs on the upper layers while repair_design buffers it for load;
# settle_long_nets then gives the nets shorter than the reach every layer
# again. The reset had been cut into some 35 buffers of 0.2 to 0.3 ns each
# by the repairs of placement and of each mode, 9.6 ns across the die
# against the bound of one core period in the shift mode.
proc rebuffer_long_nets {layers} {
  lassign [buffered_tree [shift_long_nets]] tree buffers
  if {[llength $buffers] > 0} {
    remove_buffers [lmap inst $buffers {get_cells [string map {[ \[ ] \]} [$inst getName]]}]
  }
  lassign [buffered_tree [shift_long_nets]] tree
  flow_hold_net_layers $layers [lmap net $tree {get_nets [string map {[ \[ ] \]} [$net getName]]}]
  puts "long nets: [llength $buffers] buffers taken off, [llength $tree] nets on $layers for buffering"
}

proc settle_long_nets {reach} {
  lassign [buffered_tree [shift_long_nets]] tree
  set short {}
  foreach net $tree {
    if {[net_span $net] <= $reach * 1000} {
      lappend short [get_nets [string map {[ \[ ] \]} [$net getName]]]
    }
  }
  if {[llength $short] > 0} {
    flow_release_net_layers $short
  }
  puts "long nets: [expr {[llength $tree] - [llength $short]}] of [llength $tree] nets over $reach um stay on the upper layers"
}

# Nets of the shift mode's long paths: the ring reset from its port
proc shift_long_nets {} {
  return [list [[[ord::get_db_block] findBTerm $::ring_reset_port] getNet]]
}

# ==========================================================================
# Scan returns across the band
# ==========================================================================

# Chain of buffers and inverters from a net to the first cell that is held
# or branches, taken out so that the net reaches that cell directly. Where
# the chain inverts, its last inverter and the buffers behind it stay, and
# the net reaches that inverter instead.
proc collapse_chain {net} {
  set chain {}
  set inversions 0
  set current $net
  while {1} {
    set loads [lmap iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] != 1} {
      error "scan return [$net getName] branches at [$current getName]"
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
      break
    }
    if {[regexp {__(inv|clkinv)_} $master]} {
      incr inversions
    }
    lappend chain $inst
    set current [[$inst findITerm [expr {[regexp {inv_} $master] ? "Y" : "X"}]] getNet]
  }
  set end [lindex $loads 0]
  if {$inversions % 2} {
    set last 0
    for {set index 0} {$index < [llength $chain]} {incr index} {
      if {[regexp {__(inv|clkinv)_} [[[lindex $chain $index] getMaster] getName]]} {
        set last $index
      }
    }
    set end [[lindex $chain $last] findITerm A]
    set chain [lrange $chain 0 [expr {$last - 1}]]
  }
  set held [[$end getInst] isDoNotTouch]
  [$end getInst] setDoNotTouch 0
  $end disconnect
  foreach inst $chain {
    set output [[$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  $end connect $net
  [$end getInst] setDoNotTouch $held
  return [llength $chain]
}

# Scan returns repeated as the band link is
# Each chain leaves u_cluster2 on side B and crosses the band to a buffer
# beside the return lane of u_cluster1. Left to the repairs, each had been
# cut into some 15 buffers and inverters of about 0.35 ns, 4.8 ns in all,
# and chain 6 missed its output budget by 0.02 ns at sign-off. The chain is
# taken out, and one repeater stands in each gap at the height of the
# straight line between the two ends, with the wires between them on the
# upper layers.
proc repeat_scan_returns {cell layers} {
  set block [ord::get_db_block]
  lassign $::scan_band_return inst_name pin_name
  set gap_x [lmap gap [spaces_of_kind gap] {
    expr {[lindex $gap 0] + ([lindex $gap 1] - [lindex $gap 0]) * $::band_link_gap_share / 2.0}
  }]
  set removed 0
  set repeaters {}
  set nets {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {![string match "$pin_name\\\[*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    incr removed [collapse_chain $net]
    set end [lindex [lmap load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load
    }] 0]
    lassign [pin_centre $iterm] x_driver y_driver
    lassign [pin_centre $end] x_load y_load
    set steps [lsort -real -index 0 [lmap x $gap_x {
      if {$x < min($x_driver, $x_load) || $x > max($x_driver, $x_load)} continue
      list [expr {abs($x - $x_driver)}] $x
    }]]
    set current [get_nets [$net getName]]
    lappend nets $current
    foreach step $steps {
      set x [lindex $step 1]
      set y [expr {$y_driver + ($y_load - $y_driver) * ($x - $x_driver) / ($x_load - $x_driver)}]
      set repeater [insert_buffer -buffer_cell $cell -net $current -location [list $x $y] \
        -buffer_name scan_return_repeater -net_name scan_return]
      lappend repeaters $repeater
      set current [get_nets [[[[$block findInst [get_full_name $repeater]] findITerm X] getNet] getName]]
      lappend nets $current
    }
  }
  foreach net $nets {
    flow_bound_net_length $net [net_route_allowance [$block findNet [get_full_name $net]]] $layers
  }
  set_dont_touch $nets
  set_dont_touch $repeaters
  puts "scan returns: $removed buffers and inverters taken out, [llength $repeaters] repeaters on [llength $nets] nets"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# ==========================================================================
# Core clock at the margins
# ==========================================================================

# Root buffer of a clock beside the clock's pin
# The port's net is priced with the port's driver (a buf_4), which no
# repair strengthens. The tree builder had left the core clock's root in
# the band, 480 um below its pin on the north edge, and that wire put the
# pin and the root's input at 0.596 ns of slew at ss in sign-off. The root,
# a clkbuf_16, now stands beside the pin and drives that wire itself; every
# sink stays behind it, so the skew is unchanged. Returns the distance in
# um that the root moved.
proc root_at_port {clock_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock root: no port $clock_port"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] != 1} {
    error "clock root: $clock_port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set master [$root getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set box [$root getBBox]
  set moved [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / 1000.0}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "clock root: %s of %s moved %.1f um to beside its pin" [$root getName] $clock_port $moved]
  return $moved
}

# Output pin of a clock buffer, and the one load of its net if it has one
proc clock_output {inst} {
  return [$inst findITerm X]
}

proc single_load {net} {
  set loads [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# Port registers whose clock comes late take it from higher up their chain
# The tree balances the branches to the margins, which hop over the
# clusters, with chains of single buffers in the band. The hop is priced
# faster on the global route than sign-off prices it once routed: the
# stream-out registers in the east margin came 0.97 ns after the clock's
# mean at ss in sign-off where the global route had read 0.58 ns, against
# the 0.5 ns allowed at port registers. Leaves are grouped by the first
# buffer below their chain. Where a group's port registers are more than
# the limit late, that buffer takes its input from as far up the chain as
# the lateness and the given allowance for the hop pay for, and the buffers
# passed over are removed. Returns the count of buffers removed.
proc hasten_late_port_branches {clock_name inputs outputs corner limit hop_allowance} {
  set block [ord::get_db_block]
  set clock [get_clocks $clock_name]
  set target [top_register_latency $clock $corner]
  set removed 0
  set leaves [dict create]
  foreach inst [port_registers $inputs $outputs] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin_name [string map {[ \\[ ] \\]} [$inst getName]]/CLK
    set arrival [clock_arrival [get_pins $pin_name] $clock $corner]
    if {$arrival eq ""} {
      continue
    }
    dict lappend leaves [[$clock_pin getNet] getName] $arrival
  }

  # The buffer below each leaf's chain, and the chain above it
  set groups [dict create]
  dict for {net_name leaf_arrivals} $leaves {
    set net [$block findNet $net_name]
    set below ""
    set chain {}
    while {1} {
      set driver [lindex [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
      }] 0]
      if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
        break
      }
      set input_net [[$driver findITerm A] getNet]
      if {$below ne "" && [single_load $net] ne ""} {
        lappend chain $driver
      } elseif {[llength $chain] > 0} {
        break
      } else {
        set below $driver
      }
      set net $input_net
    }
    if {[llength $chain] == 0} {
      continue
    }
    set key [$below getName]
    if {![dict exists $groups $key]} {
      dict set groups $key [dict create below $below chain $chain arrivals {}]
    }
    dict set groups $key arrivals [concat [dict get $groups $key arrivals] $leaf_arrivals]
  }

  dict for {key group} $groups {
    set below [dict get $group below]
    set chain [dict get $group chain]
    set arrivals [dict get $group arrivals]
    set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]
    if {$late <= $limit} {
      continue
    }
    # Buffers to pass over, from the bottom of the chain up, as long as
    # the arrival they take away stays within the lateness and allowance.
    set bottom_arrival [clock_arrival [get_pins [string map {[ \\[ ] \\]} [$below getName]]/A] $clock $corner]
    set skip 0
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set upper [lindex $chain $index]
      set upper_arrival [clock_arrival [get_pins [string map {[ \\[ ] \\]} [$upper getName]]/A] $clock $corner]
      if {$upper_arrival eq "" || $bottom_arrival - $upper_arrival > $late + $hop_allowance} {
        break
      }
      set skip [expr {$index + 1}]
    }
    if {$skip == 0} {
      continue
    }
    set top [lindex $chain [expr {$skip - 1}]]
    set new_net [[$top findITerm A] getNet]
    [$below findITerm A] disconnect
    [$below findITerm A] connect $new_net
    foreach inst [lrange $chain 0 [expr {$skip - 1}]] {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
    puts [format "clock: %s port registers under %s %+.3f ns from the mean, %d chain buffers passed over" \
      $clock_name $key $late $skip]
  }
  return $removed
}
