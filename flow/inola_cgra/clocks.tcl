# ==========================================================================
# clocks.tcl : inola_cgra macro clock pins and clock branch report
# ==========================================================================

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# Clock pins of every SRAM, taken off their net
# The tree builder puts macro pins on a tree of their own, which clocked the
# SRAMs of a sky130 top 1.5 ns before its registers, so the SRAMs join the
# register tree once it stands.
proc detach_sram_clocks {} {
  set detached {}
  foreach column $::sram_columns {
    foreach macro [lrange $column 1 2] {
      set inst [[ord::get_db_block] findInst [flat_instance $macro]]
      set iterm [$inst findITerm $::sram_clock_pin]
      lappend detached [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  return $detached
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
# sees the latency of the registers around it.
proc hang_on_tree {detached clock_port buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set leaves [leaf_buffers $clock_port]
  if {[llength $leaves] == 0} {
    error "clock $clock_port has no leaf buffer to hang macros on"
  }
  lassign [band_box] memory_west band_low memory_east band_high
  foreach entry $detached {
    lassign $entry iterm net_name
    set box [$iterm getBBox]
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
    set name [string map {. _ / _} [[$iterm getInst] getName]]_clock
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s hung beside %s, %.0f um away" [[$iterm getInst] getName] \
      [$nearest getName] [expr {$best / 1000.0}]]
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
# Branches are the top's registers, the SRAM clock pins and each cluster,
# whose pin arrival counts with the insertion delay of its timing view.
proc report_clock_branches {stage} {
  set report [open [file join $::report_dir ${stage}_branches.txt] w]
  puts $report [format "%-10s %-14s %-26s %6s %8s %8s %8s %8s" clock corner branch sinks min_ns mean_ns max_ns skew_ns]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner $::corners {
      set branches [dict create]
      foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match "u_cluster*" $name]} {
          continue
        }
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          dict lappend branches registers $arrival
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
      dict for {branch times} $branches {
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        if {![string match "* pin" $branch]} {
          lappend means $mean
        }
        puts $report [format "%-10s %-14s %-26s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $corner $branch \
          [llength $times] [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
      }
      if {[llength $means] > 0} {
        set means [lsort -real $means]
        puts $report [format "%-10s %-14s %-26s %6s %8.3f %8s %8.3f %8.3f" $clock_name $corner "spread of branch means" \
          "" [lindex $means 0] "" [lindex $means end] [expr {[lindex $means end] - [lindex $means 0]}]]
      }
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
  set_extraction_rules_file [extraction_rules [lindex $::timing_corners 0]]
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
  set_extraction_rules_file [extraction_rules [lindex $::timing_corners 0]]
  estimate_parasitics -$wires
}
