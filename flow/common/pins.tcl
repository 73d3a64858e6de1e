# ==========================================================================
# pins.tcl : placing port groups along die edges
# ==========================================================================

# Ports of a name pattern, in bus order
proc ports_by_pattern {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# A ports and their B partners
# The partner of each A port is its name with the A prefix replaced, and a
# port without a partner stops the run.
proc port_pairs {a_prefix b_prefix} {
  set pairs {}
  foreach a_name [ports_by_pattern ${a_prefix}*] {
    set suffix [string range $a_name [string length $a_prefix] end]
    set b_name $b_prefix$suffix
    if {[llength [get_ports -quiet [list $b_name]]] != 1} {
      error "port $a_name has no partner $b_name"
    }
    lappend pairs [list $a_name $b_name]
  }
  return $pairs
}

# Nearest track centre of a layer
proc snap_to_track {value layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [expr {[$layer getPitch] / 1000.0}]
  set offset [expr {[$layer getOffset] / 1000.0}]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# One port on a west or east edge
proc place_side_pin {name side y layer depth thickness die_width} {
  if {$side eq "west"} {
    set x [expr {$depth / 2.0}]
  } else {
    set x [expr {$die_width - $depth / 2.0}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $depth $thickness]
}

# One port on a north or south edge
proc place_edge_pin {name side x layer depth thickness die_height} {
  if {$side eq "south"} {
    set y [expr {$depth / 2.0}]
  } else {
    set y [expr {$die_height - $depth / 2.0}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list $thickness $depth]
}

# Ports of several patterns along a north or south edge
# Pins step along the edge and take the layers in turn, each on its own
# tracks; a pin that lands on a track already taken stops the run.
proc place_edge_row {patterns side x step layers depth thickness die_height} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_by_pattern $pattern]
  }
  set taken [dict create]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set x_track [snap_to_track $x $layer]
    if {[dict exists $taken $layer,$x_track]} {
      error "pin $name would share track $x_track on $layer"
    }
    dict set taken $layer,$x_track 1
    place_edge_pin $name $side $x_track $layer $depth $thickness $die_height
    set x [expr {$x + $step}]
    incr index
  }
  return $x
}

# Every signal port has a pin
proc check_all_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
  }
}
