# ==========================================================================
# geometry.tcl : margins, channels, gaps and band of the placed macros
# ==========================================================================

# Instance of a hierarchical name in the flat netlist
# Synthesis joins the levels of a name with a dot, so both spellings are
# tried.
proc flat_instance {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {/ .} $name]] {
    if {[$block findInst $candidate] ne "NULL"} {
      return $candidate
    }
  }
  error "no instance $name"
}

proc box_of {name} {
  set box [[[ord::get_db_block] findInst [flat_instance $name]] getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# Clusters and SRAM columns along x, west to east, as {x0 x1 kind}
proc macro_spans {} {
  set spans {}
  foreach cluster $::clusters {
    lassign [box_of [lindex $cluster 0]] x0 y0 x1 y1
    lappend spans [list $x0 $x1 cluster]
  }
  foreach column $::sram_columns {
    lassign [box_of [lindex $column 1]] x0 y0 x1 y1
    lappend spans [list $x0 $x1 column]
  }
  return [lsort -real -index 0 $spans]
}

# Free spaces of the core along x, as {x0 x1 kind}
# A margin lies at either end of the core, a plain channel between two
# clusters and a gap beside every SRAM column.
proc macro_spaces {} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] / 1000.0}]
  set previous margin
  set spaces {}
  foreach span [macro_spans] {
    lassign $span x0 x1 kind
    if {$x0 > $x + 0.001} {
      if {$previous eq "margin"} {
        set space margin
      } elseif {$previous eq "cluster" && $kind eq "cluster"} {
        set space channel
      } else {
        set space gap
      }
      lappend spaces [list $x $x0 $space]
    }
    set x $x1
    set previous $kind
  }
  lappend spaces [list $x [expr {[$core xMax] / 1000.0}] margin]
  return $spaces
}

proc spaces_of_kind {kind} {
  set found {}
  foreach space [macro_spaces] {
    if {[lindex $space 2] eq $kind} {
      lappend found [lrange $space 0 1]
    }
  }
  return $found
}

# Memory region between its outer columns, and the band between the rows
proc band_box {} {
  set low 0.0
  set high 1e9
  foreach column $::sram_columns {
    lassign [box_of [lindex $column 1]] x0 y0 x1 y1
    set high [expr {min($high, $y0)}]
    lassign [box_of [lindex $column 2]] x0 y0 x1 y1
    set low [expr {max($low, $y1)}]
  }
  lassign [box_of [lindex $::sram_columns 0 1]] west
  lassign [box_of [lindex $::sram_columns end 1]] x0 y0 east
  return [list $west $low $east $high]
}

# Gaps on either side of one SRAM column, by its index
proc column_gaps {index} {
  lassign [box_of [lindex $::sram_columns $index 1]] x0 y0 x1 y1
  set west {}
  set east {}
  foreach gap [spaces_of_kind gap] {
    if {abs([lindex $gap 1] - $x0) < 0.01} {
      set west $gap
    }
    if {abs([lindex $gap 0] - $x1) < 0.01} {
      set east $gap
    }
  }
  if {$west eq "" || $east eq ""} {
    error "column $index lacks a gap on one side"
  }
  return [list $west $east]
}

# ==========================================================================
# Cluster outputs
# ==========================================================================

# Strong buffer beside each cluster output that drives a long net
# A cluster's outputs are sized for 40 fF, its port budget's load, and the
# top had hung up to 1,500 um of margin wire and 38 antenna diodes on the
# return lanes of u_cluster0 to the north-west pins. The buffer stands at
# the pin and drives the whole net; nets under dont_touch keep their plan.
# Placement guards the nets that are long then, and the route guards those
# that the repairs of the tree's stage have made long since.
proc guard_long_outputs {clusters span cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set guarded 0
  foreach name $clusters {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[net_span $net] <= $span * 1000} {
        continue
      }
      lassign [pin_centre $iterm] x y
      set x [expr {min(max($x, [$core xMin] / 1000.0), [$core xMax] / 1000.0 - 10.0)}]
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets [string map {[ \[ ] \]} [$net getName]]] \
        -location [list $x $y] -buffer_name output_guard -net_name output_guard]
      set_dont_touch $buffer
      incr guarded
    }
  }
  puts "cluster outputs: $guarded long nets driven by $cell beside the pin"
}
