# ==========================================================================
# derive_outline.tcl : die and cluster outline from the cluster's area
# ==========================================================================
# usage: tclsh scripts/derive_outline.tcl [CELLS_REPORT]

# The cells report is the one that the cluster's floorplan stage writes
# after the scan swap, so its cell area holds every flop as a scan flop.
set root [file dirname [file dirname [file normalize [info script]]]]
set report [lindex [concat $argv [list $root/build/cgra_cluster/reports/2_floorplan_cells.txt]] 0]

# ==========================================================================
# Rule of the outline record
# ==========================================================================

set row          2.72
set site         0.46
set cluster_y    4.76
set core_x_edge  0.92
set margin_y     2.72
set cluster_margin_x 1.38
set utilization  0.60
set area_limit   6.0e6
set aspect_goal  4.0

# Memory region: five columns with their gaps, then margins and channels
set sram_width   683.1
set sram_height  416.54
set sram_gaps    {20.0 40.0 40.0 20.0}
set space        20.0
set fixed_width  [expr {5 * $sram_width + [tcl::mathop::+ {*}$sram_gaps] + 6 * $space}]

# met5 straps of the top, counted from the core's lower edge
set strap_pitch  27.2
set strap_offset 13.6
set source_inset 1.0

# ==========================================================================
# Measured area
# ==========================================================================

if {![file readable $report]} {
  puts stderr "derive_outline: no cells report $report"
  exit 1
}
set channel [open $report]
set text [read $channel]
close $channel
if {![regexp -line {^cell_um2\s+([0-9.]+)} $text -> cell_um2]} {
  puts stderr "derive_outline: $report gives no cell_um2"
  exit 1
}
set core_needed [expr {$cell_um2 / $utilization}]

# ==========================================================================
# Outline of each row count
# ==========================================================================

# A top core of N rows holds a cluster core of N - 3 rows, of the narrowest
# whole number of sites that holds the cells at the utilization.
proc outline {rows} {
  set cluster_rows [expr {$rows - 3}]
  set core_height [expr {$cluster_rows * $::row}]
  set sites [expr {int(ceil($::core_needed / ($core_height * $::site) - 1e-9))}]
  set cluster_width [expr {$sites * $::site + 2 * $::cluster_margin_x}]
  set cluster_height [expr {($rows - 1) * $::row}]
  set die_width [expr {4 * $cluster_width + $::fixed_width}]
  set die_height [expr {($rows + 2) * $::row}]
  set band [expr {$rows * $::row - 2 * $::sram_height}]
  return [dict create rows $rows cluster_rows $cluster_rows sites $sites \
    core_width [expr {$sites * $::site}] core_height $core_height \
    utilization [expr {$::cell_um2 / ($sites * $::site * $core_height)}] \
    cluster_width $cluster_width cluster_height $cluster_height \
    die_width $die_width die_height $die_height area [expr {$die_width * $die_height}] \
    aspect [expr {$die_width / $die_height}] band $band]
}

# The row count whose die comes nearest the aspect goal under the area limit
set best ""
set candidates {}
for {set rows 320} {$rows <= 700} {incr rows} {
  set figures [outline $rows]
  if {[dict get $figures area] >= $area_limit || [dict get $figures band] <= 0} {
    continue
  }
  lappend candidates $figures
  if {$best eq "" || abs([dict get $figures aspect] - $aspect_goal) < abs([dict get $best aspect] - $aspect_goal)} {
    set best $figures
  }
}
if {$best eq ""} {
  puts stderr "derive_outline: no row count keeps the die under [expr {$area_limit / 1e6}] mm2"
  exit 1
}
dict with best {}

# ==========================================================================
# Report
# ==========================================================================

puts [format "%-44s %s" "cells report" $report]
puts [format "%-44s %.0f um2" "cluster cells with scan" $cell_um2]
puts [format "%-44s %.0f um2" "cluster core needed at 60%" $core_needed]
puts ""
puts [format "%6s %8s %6s %12s %12s %12s %12s %8s %9s %8s" \
  N "core rows" sites "cluster w" "cluster h" "die w" "die h" "mm2" "aspect" "band"]
foreach figures $candidates {
  if {abs([dict get $figures rows] - $rows) > 3} {
    continue
  }
  puts [format "%6d %8d %6d %12.2f %12.2f %12.2f %12.2f %8.4f %9.3f %8.2f%s" \
    [dict get $figures rows] [dict get $figures cluster_rows] [dict get $figures sites] \
    [dict get $figures cluster_width] [dict get $figures cluster_height] \
    [dict get $figures die_width] [dict get $figures die_height] \
    [expr {[dict get $figures area] / 1e6}] [dict get $figures aspect] [dict get $figures band] \
    [expr {[dict get $figures rows] == $rows ? "  chosen" : ""}]]
}
puts ""
puts [format "%-44s %d" "top core rows N" $rows]
puts [format "%-44s %d x %d" "cluster core, rows x sites" $cluster_rows $sites]
puts [format "%-44s %.2f x %.2f um" "cluster core" $core_width $core_height]
puts [format "%-44s %.1f%%" "cluster cells with scan, of the core" [expr {100 * $utilization}]]
puts [format "%-44s %.2f x %.2f um" "cluster outline" $cluster_width $cluster_height]
puts [format "%-44s %.2f x %.2f um" "die" $die_width $die_height]
puts [format "%-44s %.4f mm2" "die area" [expr {$area / 1e6}]]
puts [format "%-44s %.3f : 1" "aspect ratio" $aspect]

# Positions along x, west to east
set x [expr {$space + $cluster_width + $space}]
set cluster1 $x
set x [expr {$x + $cluster_width + $space}]
set columns {}
foreach gap [concat $sram_gaps 20.0] {
  lappend columns $x
  set x [expr {$x + $sram_width + $gap}]
}
set cluster2 [expr {$x - 20.0 + $space}]
set cluster3 [expr {$cluster2 + $cluster_width + $space}]
set core_low $margin_y
set core_high [expr {$die_height - $margin_y}]
set band_low [expr {$core_low + $sram_height}]
set band_high [expr {$core_high - $sram_height}]
puts [format "%-44s %.2f to %.2f um, %.2f um" "band between the SRAM rows" $band_low $band_high $band]
puts [format "%-44s %.2f um" "band centre above the cluster's lower edge" [expr {($band_low + $band_high) / 2 - $cluster_y}]]
puts [format "%-44s %.2f um" "cluster top below the top core's" [expr {$core_high - $cluster_y - $cluster_height}]]
puts ""
puts "# cgra_cluster settings"
puts [format "set die_width        %.2f" $cluster_width]
puts [format "set die_height       %.2f" $cluster_height]
puts [format "set middle_centre    %.2f" [expr {($band_low + $band_high) / 2 - $cluster_y}]]
puts ""
puts "# inola_cgra settings"
puts [format "set die_width        %.2f" $die_width]
puts [format "set die_height       %.2f" $die_height]
puts [format "set core_box         {%.2f %.2f %.2f %.2f}" $core_x_edge $core_low [expr {$die_width - $core_x_edge}] $core_high]
puts [format "  {u_cluster0 %8.2f R0}" $space]
puts [format "  {u_cluster1 %8.2f R0}" $cluster1]
puts [format "  {u_cluster2 %8.2f MY}" $cluster2]
puts [format "  {u_cluster3 %8.2f MY}" $cluster3]
puts "  columns at [lmap column $columns {format %.2f $column}]"
puts [format "  DMA pins within %.2f to %.2f um" [expr {$die_width / 2 - 400}] [expr {$die_width / 2 + 400}]]
puts ""

# Feed points of the top grid at both ends of every met5 strap
puts "# inola_cgra \[power\] sources"
foreach {net first} [list VPWR [expr {$core_low + $strap_offset}] VGND [expr {$core_low + $strap_offset + $strap_pitch / 2}]] {
  set points {}
  for {set y $first} {$y <= $core_high + 0.001} {set y [expr {$y + $strap_pitch}]} {
    lappend points [format {["met5", %.1f, %.2f], ["met5", %.2f, %.2f]} $source_inset $y [expr {$die_width - $source_inset}] $y]
  }
  puts "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
