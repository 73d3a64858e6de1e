# ==========================================================================
# backend.tcl : clock tree, routing and final stage helpers
# ==========================================================================

# ==========================================================================
# Extraction
# ==========================================================================

# Each corner with its own rules and the kit's cut resistances, which a
# platform script read since may have changed
proc extract_corner {corner} {
  use_signoff_wire_values
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [extraction_rules $corner] {*}[flow_extract_options]
}

# ==========================================================================
# Timing of every corner
# ==========================================================================

# Setup and hold of each corner, one figure a line, and the worst paths of
# setup at the first corner and of hold at the last. With extracted wires
# each corner is timed on its own extraction.
proc report_corners {stage wires} {
  if {$wires eq "placement" || $wires eq "global_routing"} {
    estimate_parasitics -$wires
  }
  set summary [open [file join $::report_dir ${stage}_timing.txt] w]
  puts $summary [format "%-26s %s" stage $stage]
  puts $summary [format "%-26s %s" wires $wires]
  puts $summary [format "%-26s %s" clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
  foreach corner $::corners {
    if {$wires eq "extracted"} {
      extract_corner $corner
    }
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -corner $corner]
      set total [total_negative_slack -$side -corner $corner]
      puts $summary [format "%-26s %.3f" ${check}_wns_ns_$corner [expr {min(0.0, $worst)}]]
      puts $summary [format "%-26s %.3f" ${check}_tns_ns_$corner $total]
      puts $summary [format "%-26s %.3f" ${check}_worst_ns_$corner $worst]
      puts [format "%s: %s at %s, worst %.3f ns, total negative %.3f ns" $stage $check $corner $worst $total]
    }
    if {$corner eq [lindex $::corners 0]} {
      report_checks -path_delay max -scenes $corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        > [file join $::report_dir ${stage}_paths.txt]
    }
    if {$corner eq [lindex $::corners end]} {
      report_checks -path_delay min -scenes $corner -group_path_count 10 -sort_by_slack \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3 \
        > [file join $::report_dir ${stage}_hold_paths.txt]
    }
  }
  close $summary
}

# ==========================================================================
# Clock trees
# ==========================================================================

# Register clock pins of one clock with their arrival at one corner
# The rising edge's arrival is taken midway between early and late.
proc clock_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

# Insertion delay and skew of each clock at each corner, from the arrival
# at every register clock pin; with extracted wires each corner is timed
# on its own extraction.
proc report_clock_tree {stage {wires estimated}} {
  set report [open [file join $::report_dir ${stage}_clocks.txt] w]
  puts $report [format "%-10s %-14s %6s %9s %9s %9s %9s  %s" clock corner sinks min_ns mean_ns max_ns skew_ns "latest sink"]
  foreach corner $::corners {
    if {$wires eq "extracted"} {
      extract_corner $corner
    }
    foreach clock [all_clocks] {
      if {[$clock is_virtual]} {
        continue
      }
      set arrivals [clock_arrivals $clock $corner]
      set count [expr {[llength $arrivals] / 2}]
      if {$count == 0} {
        puts $report [format "%-10s %-14s %6d" [get_name $clock] $corner 0]
        continue
      }
      set times [lsort -real [dict values $arrivals]]
      set low [lindex $times 0]
      set high [lindex $times end]
      set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
      set latest ""
      dict for {pin time} $arrivals {
        if {$time == $high} {
          set latest $pin
          break
        }
      }
      puts $report [format "%-10s %-14s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
        [get_name $clock] $corner $count $low $mean $high [expr {$high - $low}] $latest]
    }
  }
  close $report
}

# Buffer tree behind an input port: levels, buffers and inverters, and the
# largest load on one net, which shows that a wide enable is buffered
proc report_port_tree {stage port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list $net]
  set levels 0
  set buffers 0
  set sinks 0
  set widest 0
  while {[llength $nets] > 0} {
    incr levels
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[regexp {__(clk)?inv} [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {[regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          incr buffers
          lappend next [$output getNet]
        } else {
          incr sinks
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
  }
  set report [open [file join $::report_dir ${stage}_${port}_tree.txt] w]
  puts $report [format "%-14s %s" port $port]
  puts $report [format "%-14s %d" levels $levels]
  puts $report [format "%-14s %d" buffers $buffers]
  puts $report [format "%-14s %d" sinks $sinks]
  puts $report [format "%-14s %d" widest_net $widest]
  close $report
}

# Registers that capture a failing path from an input port get their
# clock one buffer later. The budgets count from the mean clock arrival,
# and the derates of a deep tree take some of the budget back, which a
# later capture returns; one buffer keeps the register well within the
# 300 ps that sign-off allows between port registers and the mean.
proc delay_port_captures {buffer_cell corner} {
  set block [ord::get_db_block]
  set list_file [file join $::report_dir port_captures.tsv]
  flow_failing_paths $corner $list_file
  set channel [open $list_file]
  set columns [split [gets $channel] "\t"]
  set delayed {}
  while {[gets $channel line] >= 0} {
    set row [dict create {*}[concat {*}[lmap column $columns value [split $line "\t"] {list $column $value}]]]
    if {[dict get $row check] ne "setup" || [$block findBTerm [dict get $row start]] eq "NULL"} {
      continue
    }
    set end [dict get $row end]
    set inst_name [string range $end 0 [expr {[string last / $end] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || $inst_name in $delayed} {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} $inst_name]/CLK]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name late_clock -net_name late_clock]
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
    lappend delayed $inst_name
  }
  close $channel
  puts "clock: [llength $delayed] registers behind port paths clocked one buffer later"
  return $delayed
}

# Registers that launch a failing path to an output port take their clock
# from the net ahead of their leaf buffer, through a small buffer of their
# own beside them. Such a register on a late leaf loses to the output
# budget, which counts from the mean arrival, what it arrives after the
# mean. A small buffer with one load is faster than a loaded leaf, and it
# keeps the long wire off the register's pin, whose slew it would spoil.
# A register behind a clock gate stays behind it, since only a clock
# buffer is passed.
proc advance_port_launches {buffer_cell corner} {
  set block [ord::get_db_block]
  set list_file [file join $::report_dir port_launches.tsv]
  flow_failing_paths $corner $list_file
  set channel [open $list_file]
  set columns [split [gets $channel] "\t"]
  set advanced {}
  while {[gets $channel line] >= 0} {
    set row [dict create {*}[concat {*}[lmap column $columns value [split $line "\t"] {list $column $value}]]]
    if {[dict get $row check] ne "output_delay" || [$block findBTerm [dict get $row end]] eq "NULL"} {
      continue
    }
    set start [dict get $row start]
    set inst_name [string range $start 0 [expr {[string last / $start] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set clock_pin [$inst findITerm CLK]] eq "NULL" || $inst_name in $advanced} {
      continue
    }
    set leaf_net [$clock_pin getNet]
    set driver [expr {$leaf_net eq "NULL" ? "NULL" : [$leaf_net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    if {$upper_net eq "NULL"} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upper_net
    set pin [get_pins [string map {[ \\[ ] \\]} $inst_name]/CLK]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -buffer_name early_clock -net_name early_clock]
    set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
    lappend advanced $inst_name
  }
  close $channel
  puts "clock: [llength $advanced] registers behind output port paths clocked from the net ahead of their leaf"
  return $advanced
}

# Clock buffers at the far end of a long hop sized up
# A clock net that spans more than the given length, as where a tree hops
# over a cluster to the margins, reaches its buffers with a slow edge, and
# a small buffer then adds over a nanosecond (a clkbuf_4 after a 0.46 pF
# hop to the east margin took 1.31 ns at ss, which put the stream-out
# registers 0.97 ns after the core clock's mean). The clock buffers that
# such a net drives take the given cell. Returns the count.
proc size_hop_receivers {span cell} {
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach driver [[ord::get_db_block] getInsts] {
    if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
      continue
    }
    set net [[$driver findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {max([$box dx], [$box dy]) / 1000.0 <= $span} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || $load eq $driver} {
        continue
      }
      if {[regexp {__clkbuf_} [[$load getMaster] getName]] && [$load getMaster] ne $master} {
        $load swapMaster $master
        incr sized
      }
    }
  }
  puts "clock: $sized clock buffers at the far end of nets longer than $span um sized up to $cell"
  return $sized
}

# A clock port that still drives register pins directly after the tree
# gets one buffer, since sign-off asks for a built tree on every clock.
proc mend_unbuilt_trees {buffer_cell} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
        continue
      }
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
          incr sinks
        }
      }
      if {$sinks > 0} {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
          -buffer_name [$net getName]_root -net_name [$net getName]_tree
        puts "clock [get_name $clock]: $sinks registers on the port net got a root buffer"
      }
    }
  }
}

# ==========================================================================
# Route lengths
# ==========================================================================

# Larger side of the box of a net's pins, in database units
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}


# Length in um that a net may take as routed: its straight distance for two
# pins, else the half perimeter of its pins' box, times the allowance of a
# planned route, plus the via stacks at its ends. Multi-pin nets get half
# as much again, which a rectilinear tree over their box can need.
proc net_route_allowance {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set factor $::route_length_factor
  if {[llength $xs] > 2} {
    set factor [expr {$factor * 1.5}]
  }
  return [expr {$factor * $span + $::route_length_slack}]
}

# ==========================================================================
# Routing checks
# ==========================================================================

# Antenna repair on the detailed route
# The repairs on extracted wires route long nets again, which can break the
# antenna rules anew. Each round repairs the nets that break a rule and
# routes them again, until none is left or the rounds run out; what is left
# stands in the stage's antenna report. The first round uses diodes alone,
# since load gates with open outputs, which the repair may also add, end
# timing paths of their own and take slew from long nets; the later rounds
# may use repeaters, load gates and metal bridges for the wires too long
# for a diode (about 20 of the top's, over the clusters). With bridges_first
# set, a first round of metal bridges alone comes ahead of the diodes, which
# load the net: the top's long nets had carried up to 38 diodes each.
proc repair_routed_antennas {diode_cell rounds margin {bridges_first 0}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas]
    if {$violations == 0} {
      break
    }
    puts "antennas: round $round, $violations nets break a rule"
    if {$round == 1 && $bridges_first} {
      repair_antennas $diode_cell -ratio_margin $margin -jumper_only
    } elseif {$round == 1 || ($round == 2 && $bridges_first)} {
      repair_antennas $diode_cell -ratio_margin $margin -diode_only
    } else {
      repair_antennas $diode_cell -ratio_margin $margin
    }
    detailed_route -output_drc [file join $::report_dir 5_route_drc_antennas.rpt] -verbose 1
  }
}

# Antenna violations and router markers, one figure a line
proc report_route_checks {stage} {
  set antenna_file [file join $::report_dir ${stage}_antennas.rpt]
  set antennas [check_antennas -report_file $antenna_file]
  set drc_file [file join $::report_dir ${stage}_drc.rpt]
  drt::check_drc -output_file $drc_file
  set markers 0
  set channel [open $drc_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $channel
  set summary [open [file join $::report_dir ${stage}_checks.txt] w]
  puts $summary [format "%-14s %d" antennas $antennas]
  puts $summary [format "%-14s %d" drc_markers $markers]
  close $summary
  puts "$stage: $antennas antenna violations, $markers router markers"
  return [list $antennas $markers]
}

# ==========================================================================
# Global route
# ==========================================================================

# Tracks over capacity in a congestion report of the global route
proc overflow_tracks {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set total 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr total [expr {max(0, $usage - $capacity)}]
  }
  return $total
}

# Global route that stops the stage on overflow
# An overflowed route is saved for judging, since detailed routing on it
# would not converge. A few tracks over the reserved capacity on edges
# that still have free tracks are left to the detailed route. Layouts kept
# for judging take names without a stage number, which scripts that look
# for the latest stage would otherwise pick up.
proc route_globally {stage limit} {
  set report_file [file join $::report_dir ${stage}_congestion.rpt]
  file delete $report_file
  global_route -allow_congestion -verbose -congestion_report_file $report_file
  set overflow [overflow_tracks $report_file]
  puts "$stage: global route overflow $overflow tracks over the reserved capacity"
  if {$overflow > $limit} {
    save_stage overflow_$stage
    error "$stage: global route left $overflow tracks of overflow, over the $limit allowed, see $report_file"
  }
  return $overflow
}

# Router markers stop the stage once the layout is saved for judging
proc stop_on_markers {stage markers} {
  if {$markers > 0} {
    save_stage markers_$stage
    error "$stage: $markers router markers left, see [file join $::report_dir ${stage}_drc.rpt]"
  }
}
