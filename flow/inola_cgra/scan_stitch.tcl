# ==========================================================================
# scan_stitch.tcl : inola_cgra own chains and the RTL's scan crossings
# ==========================================================================

# Pin that drives an input pin, past the buffers and inverters that
# timing-driven placement may have put between them, as {pin inverters}
proc source_before {iterm} {
  set inverters 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_} $master] || [llength [[$driver getNet] getITerms]] != 2} {
      return [list $driver $inverters]
    }
    if {[regexp {__(clk)?inv_} $master]} {
      incr inverters
    }
    set iterm [$inst findITerm A]
  }
  error "scan: no source drives [[$iterm getInst] getName]"
}

# Input pin joined straight to its source
# Buffers that timing-driven placement put on the wire served the places
# that the global placer gave the stage flops and latches, and the repairs
# that follow placement buffer the wire again for their final places.
proc join_to_source {iterm} {
  lassign [source_before $iterm] source inverters
  set net [$iterm getNet]
  if {$net eq [$source getNet] || [regexp {__(clk)?(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
    return 0
  }
  if {$inverters % 2} {
    error "scan: an odd count of inverters drives [[$iterm getInst] getName]"
  }
  $iterm disconnect
  $iterm connect [$source getNet]
  clear_drivers $net
  return 1
}

# Register placed at x, level with a pin
proc place_level_with {inst iterm x} {
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax] - [[$inst getMaster] getHeight]) / 2}]
  $inst setLocation [expr {round($x * 1000)}] $y
  $inst setPlacementStatus PLACED
}

# ==========================================================================
# Stage flops and re-entry latches
# ==========================================================================

# A stage flop stands at the west end of the band, in the gap beside the
# pin of u_cluster1 that feeds it, and a re-entry latch in the east margin
# beside the pin of u_cluster3 that it drives. Each wire to a cluster stays
# short, and the long wire of the band and the two lanes lies between them,
# a whole cycle from the stage flop to the closing edge of the latch.
set stage_x [expr {[lindex [column_gaps 0] 0 0] + $scan_element_inset}]
set reentry_x [expr {[lindex [spaces_of_kind margin] end 0] + $scan_element_inset}]
set stages [registers_driving_bus {*}$scan_stage_pin]
set reentries [registers_driving_bus {*}$scan_reentry_pin]
lassign $scan_stage_pin stage_cluster stage_pin
lassign $scan_reentry_pin reentry_cluster reentry_pin
set joined 0
dict for {bit inst} $stages {
  incr joined [join_to_source [$inst findITerm D]]
  incr joined [join_to_source [[[ord::get_db_block] findInst $stage_cluster] findITerm $stage_pin\[$bit\]]]
  place_level_with $inst [lindex [source_before [$inst findITerm D]] 0] $stage_x
}
dict for {bit inst} $reentries {
  set pin [[[ord::get_db_block] findInst $reentry_cluster] findITerm $reentry_pin\[$bit\]]
  incr joined [join_to_source [$inst findITerm D]]
  incr joined [join_to_source $pin]
  place_level_with $inst $pin $reentry_x
}
puts "scan: $joined wires of the stage flops and latches joined straight to their sources"

# Each clk chain of the clusters holds one of each, the ring chain none.
foreach chain $scan_cluster_chains {
  lassign $chain index clock
  set count [expr {$clock eq "clk" ? 1 : 0}]
  set names {}
  foreach elements [list $stages $reentries] {
    if {[dict exists $elements $index] != $count} {
      error "scan: chain $index on $clock should hold $count stage flop and $count re-entry latch"
    }
    if {$count} {
      lappend names [[dict get $elements $index] getName]
    }
  }
  puts "scan: chain $index passes $count stage flops and $count re-entry latches of the RTL: $names"
}

# ==========================================================================
# Own chains
# ==========================================================================

# Each runs east and back, so that it ends beside its ports in the
# north-west corner. It ends on the port itself: the tester samples it.
set enable_net [port_net $scan_enable_port]
set chained 0
foreach chain $scan_chains {
  lassign $chain index clock
  set flops [order_loop [scan_units $clock] $scan_column_width]
  stitch_chain scan_chain$index $flops [port_net scan_in\[$index\]] [port_net scan_out\[$index\]] \
    $enable_net [port_net $clock] ""
  incr chained [llength $flops]
}
remove_scan_tie

# Every scan flop on a chain
if {$chained != [count_scan_flops]} {
  error "scan: $chained flops chained out of [count_scan_flops]"
}
