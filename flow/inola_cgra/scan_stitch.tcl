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

# Register set on a legal site at its place, and held there
# The band's west end is full of the crossbar's port 1 queue: a stage flop
# left to the legalizer was moved 124 um east, out of the gap beside
# u_cluster1 (route of c577740). The flop takes the row nearest its place
# and the first site at or east of it that no fixed or held cell covers,
# and is held there, so that the legalizer moves the cells around it.
proc settle_held {inst} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  if {$best eq ""} {
    error "scan: no row holds [$inst getName] at x [expr {$x / 1000.0}] um"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  set y [$box yMin]
  set blocked 1
  while {$blocked} {
    set blocked 0
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMin] < $y + [[$inst getMaster] getHeight] && [$other_box yMax] > $y
          && [$other_box xMin] < $x + $width && [$other_box xMax] > $x} {
        set x [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set blocked 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "scan: no free site in row [$best getName] for [$inst getName]"
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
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
  settle_held $inst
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
