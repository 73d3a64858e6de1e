# ==========================================================================
# pins.tcl : cgra_cluster pins on sides A and B
# ==========================================================================

# Rows of ports on side B alone, each with an empty A port
proc b_rows {patterns} {
  set rows {}
  foreach pattern $patterns {
    foreach name [ports_by_pattern $pattern] {
      lappend rows [list "" $name]
    }
  }
  return $rows
}

# Track of a row on one edge; a track taken twice stops the run
set taken_tracks [dict create]
proc row_track {y side name} {
  set y_track [format %.3f [snap_to_track $y $::pin_layer]]
  if {[dict exists $::taken_tracks $side,$y_track]} {
    error "pin $name would share track $y_track on the $side edge with [dict get $::taken_tracks $side,$y_track]"
  }
  dict set ::taken_tracks $side,$y_track $name
  return $y_track
}

# Rows centred on a height, stepping down by the pitches in turn
# The A port of a row goes on the west edge and its B port on the east
# edge, at one y, so that abutting copies connect straight across.
proc place_rows {rows centre pitches} {
  set span 0.0
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    set span [expr {$span + [lindex $pitches [expr {$index % [llength $pitches]}]]}]
  }
  set y [expr {$centre + $span / 2.0}]
  set index 0
  foreach row $rows {
    lassign $row a_name b_name
    set y_track [row_track $y east $b_name]
    place_side_pin $b_name east $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    if {$a_name ne ""} {
      row_track $y west $a_name
      place_side_pin $a_name west $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    }
    set y [expr {$y - [lindex $pitches [expr {$index % [llength $pitches]}]]}]
    incr index
  }
  puts [format "pins: %d rows from %.2f to %.2f um" [llength $rows] [expr {$centre + $span / 2.0}] [expr {$centre - $span / 2.0}]]
}

# Row links, each group centred on its PE row, a quarter of the height
# from the north or south edge
foreach {row centre} [list 0 [expr {0.75 * $die_height}] 1 [expr {0.25 * $die_height}]] {
  set rows {}
  foreach group $row_link_pairs {
    lappend rows {*}[port_pairs {*}[string map [list % $row] $group]]
  }
  place_rows $rows $centre $link_pitch
}

# Middle group, level with the band of the top
set rows {}
foreach group $middle_groups {
  lassign $group kind patterns
  if {$kind eq "pair"} {
    lappend rows {*}[port_pairs {*}$patterns]
  } else {
    lappend rows {*}[b_rows $patterns]
  }
}
place_rows $rows $middle_centre $middle_pitch

check_all_pins_placed
