# ==========================================================================
# setup.tcl : reading, saving and timing reports for every stage
# ==========================================================================

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# Procedures that reach the router's own commands and options, from the
# file that the build names in PNR_HOOKS
if {![info exists ::env(PNR_HOOKS)] || ![file readable $::env(PNR_HOOKS)]} {
  error "setup: PNR_HOOKS names no readable file of the router's procedures"
}
source $::env(PNR_HOOKS)

# Libraries of one or more corners
# Macro views come after the cells, and the corner name picks each file.
# Several corners are declared to the timer first, so that one session
# times and repairs them all.
proc read_kit {{corners ss_100C_1v60}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    read_liberty {*}$options [file join $::env(CELL_LIB_DIR) sky130_fd_sc_hd__$corner.lib]
    foreach lib $::env(MACRO_LIBS) {
      read_liberty {*}$options [string map [list %CORNER% $corner] $lib]
    }
  }
  set ::corners $corners
}

# ==========================================================================
# Wire values, as sign-off extracts them
# ==========================================================================

# Setup is judged at the slow corner and hold at the fast one, each with the
# kit's extraction rules of its own end of the process, as sign-off does.
set corner_rules {
  ss_100C_1v60 max
  tt_025C_1v80 nom
  ff_n40C_1v95 min
}

proc extraction_rules {corner} {
  set end [dict get $::corner_rules $corner]
  return [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.$end.calibre]
}

# Resistance of each cut layer in ohms, from the kit's nominal technology
# LEF, which sign-off gives every corner's extraction
proc kit_cut_resistances {} {
  set tlef [file join [file dirname $::env(CELL_LIB_DIR)] techlef sky130_fd_sc_hd__nom.tlef]
  set channel [open $tlef]
  set text [read $channel]
  close $channel
  set cuts {}
  foreach {match layer body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1} $text] {
    if {[regexp {TYPE CUT} $body] && [regexp {\n\s*RESISTANCE ([0-9.]+) ;} $body -> ohms]} {
      lappend cuts $layer $ohms
    }
  }
  if {[llength $cuts] == 0} {
    error "setup: no cut resistance in $tlef"
  }
  return $cuts
}

# Estimates and extraction priced as sign-off prices the layout: the slow
# corner's rules and the kit's cut resistances. The platform's wire values
# give via3 and via4 a ninth and a sixtieth of the kit's resistance, and
# with them a long net on met4 and met5 read 3 to 17% less resistance
# than sign-off's extraction of the same wires.
proc use_signoff_wire_values {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} [kit_cut_resistances] {
    if {[$tech findLayer $layer] eq "NULL"} {
      continue
    }
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [$tech findLayer $layer] setResistance $ohms
  }
  flow_extraction_engine
  set_extraction_rules_file [extraction_rules ss_100C_1v60]
}

# Constraints and wire values
# The constraints count port delays from the mean clock arrival once
# clock_tree_built is set, so they are read again after the tree.
set clock_tree_built 0

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  use_signoff_wire_values
  set_dont_use $::env(DONT_USE_CELLS)
}

# Stage database
proc load_stage {stage} {
  read_db [file join $::build_dir $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}

# Setup timing at the slow corner
# The summary keeps one figure a line for the run table; the paths go beside it.
proc report_stage {stage {parasitics placement}} {
  if {$parasitics ne "none"} {
    estimate_parasitics -$parasitics
  }
  set worst [worst_slack -max]
  set total [total_negative_slack -max]
  set summary [open [file join $::report_dir ${stage}_timing.txt] w]
  puts $summary "stage    $stage"
  puts $summary "corner   ss_100C_1v60"
  puts $summary "wires    $parasitics"
  puts $summary [format "wns_ns   %.3f" [expr {min(0.0, $worst)}]]
  puts $summary [format "tns_ns   %.3f" $total]
  puts $summary [format "worst_ns %.3f" $worst]
  close $summary
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > [file join $::report_dir ${stage}_paths.txt]
  puts [format "%s: worst setup slack %.3f ns, total negative %.3f ns" $stage $worst $total]
}

# Cell counts and area
proc report_cells {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set kind fill
    } elseif {[$master isSequential]} {
      set kind register
    } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
      set kind buffer
    } else {
      set kind logic
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $kind
    dict set areas $kind [expr {[value_or_zero $areas $kind] + $area}]
  }
  set report [open [file join $::report_dir ${stage}_cells.txt] w]
  foreach kind {logic buffer register tap fill macro} {
    puts $report [format "%-12s %8d %12.1f um2" $kind [value_or_zero $counts $kind] [value_or_zero $areas $kind]]
  }

  # Utilization counts cells, taps and macros over the core, without fill
  set cell_area 0.0
  foreach kind {logic buffer register} {
    set cell_area [expr {$cell_area + [value_or_zero $areas $kind]}]
  }
  set used [expr {$cell_area + [value_or_zero $areas tap] + [value_or_zero $areas macro]}]
  puts $report [format "core_um2     %.1f" $core_area]
  puts $report [format "cell_um2     %.1f" $cell_area]
  puts $report [format "util_pct     %.1f" [expr {100.0 * $used / $core_area}]]
  close $report
}

proc value_or_zero {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

# Buffers on every switching port
# Ports held by case analysis are passed over by buffer_ports, so they get
# their buffer one by one.
proc buffer_all_ports {buffer_cell} {
  buffer_ports -inputs -outputs -buffer_cell $buffer_cell
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set name [$bterm getName]
    if {$name in $clock_ports} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [regexp {__buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name input_[string map {[ _ ] _} $name] -net_name [string map {[ _ ] _} $name]_buffered
    incr count
  }
  puts "ports: $count inputs under case analysis buffered one by one"
}
