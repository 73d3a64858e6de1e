# ==========================================================================
# synth.tcl : synthesis of one level with gatesyn
# ==========================================================================

set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The slow cells come first, since the first Liberty sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set_dont_use $::env(DONT_USE_CELLS)

# Sources
set rtl_options {}
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top -language 1364-2005 {*}$rtl_options $::env(RTL_FILES)

# Registers
# Registers are kept by name, equal and constant ones too, so that the
# netlist pairs register for register with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist -noattr $out_dir/1_synth.v

# Timing
set worst [worst_slack -max]
set report [open $report_dir/1_synth_timing.txt w]
puts $report "stage    synth"
puts $report "corner   ss_100C_1v60"
puts $report "wires    estimate"
puts $report [format "wns_ns   %.3f" [expr {min(0.0, $worst)}]]
puts $report [format "tns_ns   %.3f" [total_negative_slack -max]]
puts $report [format "worst_ns %.3f" $worst]
close $report
report_results
report_checks -path_count 5 -group_path_count 5

# Cell counts by kind, from the written netlist
set netlist [open $out_dir/1_synth.v]
set counts [dict create total 0 buffer 0 register 0 clock_gate 0 macro 0]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\S+)\s+\S+\s*\($} $line -> cell] || $cell eq "module"} {
    continue
  }
  dict incr counts total
  if {[regexp {__(buf|clkbuf|dlygate)} $cell]} {
    dict incr counts buffer
  } elseif {[regexp {__s?df} $cell]} {
    dict incr counts register
  } elseif {[regexp {__s?dlclkp} $cell]} {
    dict incr counts clock_gate
  } elseif {![string match sky130_fd_sc_hd__* $cell]} {
    dict incr counts macro
  }
}
close $netlist
set report [open $report_dir/1_synth_cells.txt w]
dict for {kind count} $counts {
  puts $report [format "%-18s %8d" $kind $count]
}
puts $report [format "%-18s %8d" without_buffers [expr {[dict get $counts total] - [dict get $counts buffer]}]]
close $report
report_cell_usage
