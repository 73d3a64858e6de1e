# ==========================================================================
# pins.tcl : cgra_cluster pins on sides A and B
# ==========================================================================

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

# Next row down; the pitch list is taken in turn, row by row
set row_count 0
proc next_row {y pitches} {
  set pitch [lindex $pitches [expr {$::row_count % [llength $pitches]}]]
  incr ::row_count
  return [expr {$y - $pitch}]
}

# Paired rows: A port on the west edge, B port on the east edge, same y
proc place_pair_rows {pairs y pitches} {
  foreach pair $pairs {
    lassign $pair a_name b_name
    set y_track [row_track $y west $a_name]
    row_track $y east $b_name
    place_side_pin $a_name west $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    place_side_pin $b_name east $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    set y [next_row $y $pitches]
  }
  return $y
}

# Rows with a port on side B alone
proc place_b_rows {names y pitches} {
  foreach name $names {
    place_side_pin $name east [row_track $y east $name] $::pin_layer \
      $::pin_depth $::pin_thickness $::die_width
    set y [next_row $y $pitches]
  }
  return $y
}

# Row links
foreach {row y} [list 0 $row0_link_top 1 $row1_link_top] {
  foreach group $row_link_pairs {
    lassign [string map [list % $row] $group] a_prefix b_prefix
    set y [place_pair_rows [port_pairs $a_prefix $b_prefix] $y $link_pitch]
  }
}

# Middle group
set y $middle_top
set row_count 0
foreach group $middle_groups {
  lassign $group kind patterns
  if {$kind eq "pair"} {
    set y [place_pair_rows [port_pairs {*}$patterns] $y $middle_pitch]
  } else {
    set names {}
    foreach pattern $patterns {
      lappend names {*}[ports_by_pattern $pattern]
    }
    set y [place_b_rows $names $y $middle_pitch]
  }
}

check_all_pins_placed
