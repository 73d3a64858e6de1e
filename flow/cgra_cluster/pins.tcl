# ==========================================================================
# pins.tcl : cgra_cluster pins on sides A and B
# ==========================================================================

# Paired rows: A port on the west edge, B port on the east edge, same y
proc place_pair_rows {pairs y pitch} {
  foreach pair $pairs {
    lassign $pair a_name b_name
    set y_track [snap_to_track $y $::pin_layer]
    place_side_pin $a_name west $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    place_side_pin $b_name east $y_track $::pin_layer $::pin_depth $::pin_thickness $::die_width
    set y [expr {$y - $pitch}]
  }
  return $y
}

# Rows with a port on side B alone
proc place_b_rows {names y pitch} {
  foreach name $names {
    place_side_pin $name east [snap_to_track $y $::pin_layer] $::pin_layer \
      $::pin_depth $::pin_thickness $::die_width
    set y [expr {$y - $pitch}]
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
