# ==========================================================================
# cluster_utilization.tcl : cluster cell area against the area budget
# ==========================================================================

# Run by cluster_utilization.sh in openroad, once on the synthesized
# netlist and once on the placed DEF.

set stage $::env(UTIL_STAGE)

# Name of the results and pending rows, utilization_eco for the ECO'd
# cluster
set check [expr {[info exists ::env(UTIL_CHECK)] ? $::env(UTIL_CHECK) : "utilization"}]
set input $::env(UTIL_INPUT)
set settings_file $::env(UTIL_SETTINGS)

# Area budget of the architecture plan at four PEs: about 20,000 cells,
# four PEs of about 840 flops, and 0.20 mm2 of cells with scan
set planned_cells     20000
set planned_flops     3360
set planned_scan_um2  200000.0
set budget_pct        60.0

# The budget may be missed by 5% of itself (63%): taps, the clock tree and
# repair then add their 7 points and still end at the final 70%.
set synthesis_limit_pct 63.0
set placed_limit_pct    70.0

set passed 0
set failed 0
set open 0

# Open items of the pending list, under keys without a colon
set pending [dict create]
if {[file readable $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string match "$::check/$::stage/*" $key]} {
      dict set pending [string range $key [string length "$::check/$::stage/"] end] [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
}

# A miss on the pending list stays open and fails nothing; a listed item
# that passes has a stale row.
proc verdict {name ok detail} {
  set listed [dict exists $::pending $name]
  if {$ok && $listed} {
    incr ::failed
    puts "FAIL $name: $detail, and its pending row is stale"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$listed} {
    incr ::open
    puts "OPEN $name: $detail ([dict get $::pending $name])"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::check $::stage: $::passed passed, $::failed failed, $::open open"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# ==========================================================================
# Reading
# ==========================================================================

# The die of the flow's settings, which the floorplan check holds to the
# specification's
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  verdict settings 0 "$settings_file cannot be read: $message"
  finish
}
if {[catch {expr {[$settings eval set ::die_width] * [$settings eval set ::die_height]}} die_area_um2]} {
  verdict settings 0 "$settings_file gives no die_width and die_height"
  finish
}

foreach lef $::env(UTIL_LEFS) {
  read_lef $lef
}
if {$stage eq "synthesis"} {
  read_verilog $input
  link_design cgra_cluster
} else {
  read_def $input
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc area_of {master} {
  return [expr {[$master getWidth] / $::micron * [$master getHeight] / $::micron}]
}

# ==========================================================================
# Counting
# ==========================================================================

set cells 0
set buffers 0
set flops 0
set cell_um2 0.0
set tap_um2 0.0
set scan_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {[$master getType] eq "CORE_SPACER" || [string match *fill* $name]} {
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_um2 [expr {$tap_um2 + $area}]
    continue
  }
  incr cells
  set cell_um2 [expr {$cell_um2 + $area}]

  # A plain flop counts at the area of its scan twin
  if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $name -> library cell]} {
    incr flops
    set twin [[ord::get_db] findMaster ${library}s$cell]
    if {$twin eq "NULL"} {
      verdict scan_twin 0 "$name has no scan twin"
      set twin $master
    }
    set scan_um2 [expr {$scan_um2 + [area_of $twin] - $area}]
  } elseif {[regexp {^sky130_fd_sc_hd__sdf} $name]} {
    incr flops
  } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} $name]} {
    incr buffers
  }
}
# ==========================================================================
# Figures against the budget
# ==========================================================================

set with_scan_um2 [expr {$cell_um2 + $scan_um2}]
puts [format "%-34s %12s %12s" figure measured planned]
puts [format "%-34s %12d %12d" "cells" $cells $planned_cells]
puts [format "%-34s %12d %12s" "cells without buffers" [expr {$cells - $buffers}] ""]
puts [format "%-34s %12d %12d" "flops" $flops $planned_flops]
puts [format "%-34s %12.4f %12s" "cell area, mm2" [expr {$cell_um2 / 1e6}] ""]
puts [format "%-34s %12.4f %12.4f" "cell area with scan, mm2" [expr {$with_scan_um2 / 1e6}] [expr {$planned_scan_um2 / 1e6}]]
puts [format "%-34s %12.4f %12s" "tap area, mm2" [expr {$tap_um2 / 1e6}] ""]
set die_pct [expr {100.0 * $with_scan_um2 / $die_area_um2}]
puts [format "%-34s %11.1f%% %11.1f%%" "with scan, of the die" $die_pct $budget_pct]

if {$stage eq "synthesis"} {
  verdict budget [expr {$die_pct <= $synthesis_limit_pct}] \
    [format "cells with scan fill %.1f%% of the die (budget %.0f%%, at most %.0f%%)" $die_pct $budget_pct $synthesis_limit_pct]
} else {
  set core [$block getCoreArea]
  set core_um2 [expr {([$core xMax] - [$core xMin]) / $micron * ([$core yMax] - [$core yMin]) / $micron}]
  set core_pct [expr {$core_um2 > 0 ? 100.0 * ($with_scan_um2 + $tap_um2) / $core_um2 : 100.0}]
  puts [format "%-34s %11.1f%% %12s" "cells and taps, of the core" $core_pct ""]
  verdict placed [expr {$core_pct <= $placed_limit_pct}] \
    [format "cells and taps fill %.1f%% of the core (at most %.0f%%)" $core_pct $placed_limit_pct]
}
verdict counted [expr {$cells > 0}] "$cells cells read from $input"
finish
