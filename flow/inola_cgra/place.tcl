# ==========================================================================
# place.tcl : inola_cgra placement, scan stitching and repair
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/inola_cgra/settings.tcl
source $flow_dir/inola_cgra/geometry.tcl

# Nets between macro pins alone, no longer than the reach
proc abutting_macro_nets {reach} {
  set limit [expr {round($reach * 1000)}]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set macro_only 1
    foreach iterm $iterms {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set macro_only 0
        break
      }
    }
    if {!$macro_only} {
      continue
    }
    set box [[lindex $iterms 0] getBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
    }
    if {$x_high - $x_low <= $limit} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

# Tied pins of one macro in runs along its edges
# A run ends where the next pin lies farther than the gap or the run is
# full, so that no tie net's wire along an edge breaks the antenna rule.
proc pin_runs {iterms gap size} {
  set placed {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set runs {}
  set run {}
  set last {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lassign $entry x y iterm
    if {[llength $run] > 0 && ([llength $run] >= $size || abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) > $gap * 1000)} {
      lappend runs $run
      set run {}
    }
    lappend run $iterm
    set last [list $x $y]
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Tied pins of one macro, those facing a plain channel in a few runs
# A channel has no rows, so the tie cells of its pins stand beyond the
# neighbouring cluster, and many gates share each long met5 wire, which
# keeps it under the antenna rule. Pins near each other go to different
# runs, since a met3 join between two of them adds the lane wire inside the
# cluster behind one pin to the other's gate.
proc tie_runs {iterms} {
  set channels [spaces_of_kind channel]
  set facing {}
  set others {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set inside 0
    foreach channel $channels {
      if {$x >= [lindex $channel 0] - 1.0 && $x <= [lindex $channel 1] + 1.0} {
        set inside 1
      }
    }
    if {$inside} {
      lappend facing $iterm
    } else {
      lappend others $iterm
    }
  }
  set runs [pin_runs $others $::tie_run_gap $::tie_run_size]
  set strided [dict create]
  set index 0
  foreach iterm [lindex [pin_runs $facing 1e6 1000000] 0] {
    dict lappend strided [expr {$index % $::tie_channel_stride}] $iterm
    incr index
  }
  return [concat $runs [dict values $strided]]
}

# Tie cells of their own for the tied pins of each macro
# The synthesized netlist ties every constant pin to one net. Split by
# macro and edge run and held as one net each, a cluster's tied lane
# inputs on the channel side cost a few wires over its neighbour instead of
# one a pin.
proc tie_macro_pins {tie_master_name} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $tie_master_name]
  set nets {}
  foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $tie_master} {
      continue
    }
    foreach output {LO HI} {
      set net [[$tie findITerm $output] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set groups [dict create]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          dict lappend groups [$inst getName] $iterm
        }
      }
      dict for {name iterms} $groups {
        set runs [tie_runs $iterms]
        set index 0
        foreach run $runs {
          set base [string map {. _ / _ [ _ ] _} $name]_tie_$output
          if {[llength $runs] > 1} {
            append base _$index
          }
          set new_tie [odb::dbInst_create $block $tie_master $base]
          set new_net [odb::dbNet_create $block ${base}_net]
          [$new_tie findITerm $output] connect $new_net
          foreach iterm $run {
            $iterm disconnect
            $iterm connect $new_net
          }
          lappend nets [get_nets ${base}_net]
          incr index
        }
      }
    }
  }
  return $nets
}

# Registers whose names begin with one of the prefixes, or every cell so
# named with all_cells set
# The database keeps the netlist's escapes in front of brackets, which the
# comparison drops.
proc registers_with_prefix {prefixes {all_cells 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {!$all_cells && ![[$inst getMaster] isSequential]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Registers of one station held inside a box
# Only the registers are held, so that the logic between stations is
# placed by timing.
proc hold_registers {name box prefixes {all_cells 0}} {
  set insts [registers_with_prefix $prefixes $all_cells]
  if {[llength $insts] == 0} {
    error "station $name: no register begins with $prefixes"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * 1000)}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}]
  $region setRegionType INCLUSIVE
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "station %-18s %4d registers in x %7.1f to %7.1f, y %6.1f to %6.1f" \
    $name [llength $insts] $x0 $x1 $y0 $y1]
  return $region
}

# Free site runs of the rows inside an x range, as {row x0 x1} in database
# units, with every placed cell taken out
proc free_runs {x_low x_high y_low y_high} {
  set block [ord::get_db_block]
  set low [expr {round($x_low * 1000)}]
  set high [expr {round($x_high * 1000)}]
  set bottom [expr {round($y_low * 1000)}]
  set top [expr {round($y_high * 1000)}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $low || [$box xMin] >= $high || [$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $low || [$box xMax] > $high || [$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    set x [$box xMin]
    set used {}
    if {[dict exists $taken [$box yMin]]} {
      set used [lsort -integer -index 0 [dict get $taken [$box yMin]]]
    }
    foreach span $used {
      lassign $span span_low span_high
      if {$span_low > $x} {
        lappend runs [list $row $x $span_low]
      }
      set x [expr {max($x, $span_high)}]
    }
    if {[$box xMax] > $x} {
      lappend runs [list $row $x [$box xMax]]
    }
  }
  return $runs
}

# Repeaters of one gap placed each in the free slot nearest its own height
# Each repeater's wanted height is that of its own met5 track, and the
# tracks lie more than a row apart, so that each takes a row of its own.
proc place_at_heights {entries x_low x_high} {
  if {[llength $entries] == 0} {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [[[lindex $entries 0 0] getMaster] getWidth]
  set slots {}
  foreach run [free_runs $x_low $x_high [expr {[$core yMin] / 1000.0}] [expr {[$core yMax] / 1000.0}]] {
    lassign $run row x x_end
    set y [[$row getBBox] yMin]
    set height [[$row getBBox] dy]
    while {$x + $width <= $x_end} {
      lappend slots [list [expr {($y + $height / 2) / 1000.0}] $x $y [$row getOrient]]
      incr x $width
    }
  }
  set taken {}
  foreach entry [lsort -real -index 1 $entries] {
    lassign $entry inst wanted
    set best -1
    set best_distance 1e9
    set index 0
    foreach slot $slots {
      if {$index ni $taken && abs([lindex $slot 0] - $wanted) < $best_distance} {
        set best $index
        set best_distance [expr {abs([lindex $slot 0] - $wanted)}]
      }
      incr index
    }
    if {$best < 0} {
      error "gap $x_low to $x_high has no slot left for [$inst getName]"
    }
    lappend taken $best
    lassign [lindex $slots $best] slot_y x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Buffer beside each lane input of a cluster that the top drives
# The view puts these inputs' gate area on met4 inside the cluster, and a
# long met3 wire of the top into the pin broke the antenna rule at
# sign-off, which the flow's own check does not read so; a buffer at the pin
# keeps that wire short.
proc guard_lane_pins {clusters pattern cell} {
  set block [ord::get_db_block]
  set guarded 0
  foreach name $clusters {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || ![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin [get_pins $name/[string map {[ \[ ] \]} [[$iterm getMTerm] getName]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name lane_guard -net_name lane_guard]
      set_dont_touch $buffer
      incr guarded
    }
  }
  puts "lane inputs: $guarded driven by a buffer beside the pin"
}

# Buffer beside each switching input of an SRAM
# The SRAM's input pins stand on met4, and sign-off's antenna check counts
# no diffusion for them across a met4 wire that reaches the pin through a
# lower layer: two met4 wires of 45 and 65 um into data pins read side
# area ratios of 1233 and 1695 against 400 there, while the flow's own
# check, which credits the driver, passed them. The same long nets put an
# address pin at 0.500 ns of slew behind an inv_2. A buffer in the row
# beside each pin leaves the pin a stub of a few um, and the long wire ends
# on a cell pin that both checks read alike. Pins tied or held whole and
# the clock pins are left as they are. The SRAM inputs have over 3.5 ns of
# setup slack at ss, which the buffer's delay does not reach.
proc guard_macro_inputs {cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set guarded 0
  set macros {}
  foreach column $::sram_columns {
    lappend macros {*}[lrange $column 1 2]
  }
  foreach macro $macros {
    set inst [$block findInst [flat_instance $macro]]
    if {$inst eq "NULL"} {
      error "macro inputs: no instance $macro"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin [get_pins [string map {[ \[ ] \]} [$inst getName]/[[$iterm getMTerm] getName]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name macro_guard -net_name macro_guard]
      set_dont_touch $buffer
      incr guarded
    }
  }
  puts "macro inputs: $guarded pins of [llength $macros] SRAMs driven by $cell beside the pin"
  if {$guarded == 0} {
    error "macro inputs: no SRAM input pin found to guard"
  }
}

# Input buffers of the north-west pins made strong and held
# These inputs run down the west margin or over u_cluster0 to its side A,
# 400 to 700 um, and the margin's full tracks turned some of them round
# through the channel east of the cluster, which has no rows for a
# repeater: 1,250 um behind a small buffer put u_cluster0/scan_in[4] at
# 0.94 ns of slew at sign-off. The port's buffer takes the cell given,
# which drives such a route within the slew aim, and stands at the pin,
# where the placer had left some 430 um down the margin; repair may
# buffer its net further but not shrink it.
proc strengthen_port_buffers {patterns cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set strengthened 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    set net [$bterm getNet]
    if {!$matched || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {![regexp {__buf_[0-9]+$} [[$buffer getMaster] getName]]} {
      continue
    }
    $buffer swapMaster $master
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    set_dont_touch [get_cells [string map {[ \[ ] \]} [$buffer getName]]]
    incr strengthened
  }
  puts "ports: $strengthened north-west input buffers are $cell"
}

# Regions dropped once their registers are placed
# The legalizer keeps every other cell out of a region, which the global
# placer does not, so the regions guide global placement alone.
proc release_registers {regions} {
  foreach region $regions {
    foreach inst [$region getRegionInsts] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
}

# Nets that join side-B link pins of the two band link clusters alone
proc band_link_nets {} {
  lassign $::band_link_clusters first second
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set owners [lsort [lmap iterm $iterms {[$iterm getInst] getName}]]
    if {$owners ne [lsort [list $first $second]]} {
      continue
    }
    set link 1
    foreach iterm $iterms {
      if {![string match $::band_link_pins [[$iterm getMTerm] getName]]} {
        set link 0
      }
    }
    if {$link} {
      lappend nets $net
    }
  }
  return $nets
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Heights of the met5 tracks that no strap of the grid blocks over an x
# range, lowest first
proc free_met5_tracks {x_low x_high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met5]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set low [expr {round($x_low * 1000)}]
  set high [expr {round($x_high * 1000)}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire xMax] < $low || [$wire xMin] > $high} {
          continue
        }
        lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
      }
    }
  }
  set free {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set open 1
    foreach span $blocked {
      if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free [expr {$y / 1000.0}]
    }
  }
  return $free
}

# Tracks for wanted heights, one each, in the same order
# The nets keep their order from bottom to top, and the sum of the moves
# from each wanted height to its track is least (dynamic programming over
# nets and tracks).
proc assign_tracks {wanted tracks} {
  set count [llength $wanted]
  set track_count [llength $tracks]
  if {$track_count < $count} {
    error "band link: $count nets for $track_count free met5 tracks"
  }
  set infinite 1e18
  set previous [lrepeat [expr {$track_count + 1}] 0.0]
  set choices {}
  for {set net 0} {$net < $count} {incr net} {
    set height [lindex $wanted $net]
    set current [lrepeat [expr {$track_count + 1}] $infinite]
    set picked [lrepeat [expr {$track_count + 1}] 0]
    for {set track 1} {$track <= $track_count} {incr track} {
      set skip [lindex $current [expr {$track - 1}]]
      set take [expr {[lindex $previous [expr {$track - 1}]] + abs([lindex $tracks [expr {$track - 1}]] - $height)}]
      if {$track - 1 < $net} {
        set take $infinite
      }
      if {$take < $skip} {
        lset current $track $take
        lset picked $track 1
      } else {
        lset current $track $skip
      }
    }
    lappend choices $picked
    set previous $current
  }
  set assigned {}
  set track $track_count
  for {set net [expr {$count - 1}]} {$net >= 0} {incr net -1} {
    while {![lindex $choices $net $track]} {
      incr track -1
    }
    set assigned [linsert $assigned 0 [lindex $tracks [expr {$track - 1}]]]
    incr track -1
  }
  return $assigned
}

# Repeaters of one band link net, one in each gap, at the height of its
# own met5 track, which the wire between them follows straight over the
# SRAM rows. The repeater in the gap beside the receiving cluster keeps the
# long met5 wire off the cluster's pin, whose small gate area would break
# the antenna rule.
proc repeat_band_link {net gap_x height cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [pin_centre $driver] x_driver y_driver
  set steps {}
  foreach x $gap_x {
    lappend steps [list [expr {abs($x - $x_driver)}] $x]
  }
  set repeaters {}
  set current [get_nets [$net getName]]
  foreach step [lsort -real -index 0 $steps] {
    set x [lindex $step 1]
    set inst [insert_buffer -buffer_cell $cell -net $current -location [list $x $height] \
      -buffer_name band_link_repeater -net_name band_link]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    lappend repeaters [list $inst $height]
    set current [get_nets [[[$inst findITerm X] getNet] getName]]
  }
  return $repeaters
}

# Cells of one repeated trunk from a driver's net to one load pin
# The trunk runs along the band at the driver's height to the band's end
# nearest the pin, then straight to the pin, with a repeater beside the
# driver, one at the band's end and as many between as keep every stage
# within the reach. Returns the repeaters, driver first.
proc repeat_to_pin {source_net iterm cell reach west east name} {
  set block [ord::get_db_block]
  set driver ""
  foreach candidate [$source_net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  lassign [pin_centre $driver] x_start y_start
  lassign [pin_centre $iterm] x_pin y_pin
  set x_corner [expr {min(max($x_pin, $west), $east)}]
  set stages [expr {max(1, int(ceil(abs($x_corner - $x_start) / $reach)))}]
  set points [list [list $x_start $y_start]]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend points [list [expr {$x_start + ($x_corner - $x_start) * $stage / double($stages)}] $y_start]
  }
  if {abs($x_pin - $x_corner) + abs($y_pin - $y_start) > $reach} {
    error "reset trunk $name: [format %.0f [expr {abs($x_pin - $x_corner) + abs($y_pin - $y_start)}]] um from the band's end to the pin,\
      over the reach of $reach um, from [[$driver getInst] getName] at [format "%.1f %.1f" $x_start $y_start]"
  }
  return [build_trunk $source_net $iterm $cell $points $name]
}

# Repeaters of one trunk, at the points given in order, from a driver's net
# to one load pin, which the last repeater drives. Returns the repeaters.
proc build_trunk {source_net iterm cell points name} {
  set block [ord::get_db_block]
  $iterm disconnect
  set net $source_net
  set repeaters {}
  set index 0
  foreach point $points {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round([lindex $point 0] * 1000)}] [expr {round([lindex $point 1] * 1000)}]
    $inst setPlacementStatus PLACED
    lappend repeaters $inst
    set net $output
    incr index
  }
  $iterm connect $net
  return $repeaters
}

# Reset trunks from the reset multiplexers to every cluster's reset pins
# Each reset pin of a cluster gets a trunk of its own from the net of the
# cell that drives it, the test multiplexer of its domain, which stands
# held at the middle of the band and so serves the clusters at both ends
# alike. Left to the repairs, rst_n had reached u_cluster3 through 27
# buffers of 0.2 to 0.45 ns from a multiplexer placed west of the middle,
# 7.1 ns after the pin, and the cluster's own tree took 3.3 ns more against
# the bound of 9.259 ns in the shift mode.
# Net nearest the first cell ahead of a pin that is neither a buffer nor an
# inverter, through those that the timing-driven global placement and the
# synthesis put on the way, with the pin's own polarity
proc net_driver {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}

proc source_net {iterm} {
  set net [$iterm getNet]
  set source $net
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return $source
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv)_[0-9]+$} $master]} {
      set net [[$driver findITerm A] getNet]
      incr inversions
    } else {
      return $source
    }
    if {$inversions % 2 == 0} {
      set source $net
    }
  }
}

# Buffers and inverters left driving nothing, from a net upwards, taken out
proc prune_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return
    }
    set upper [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upper
  }
}

proc plan_reset_trunks {pins cell reach layers} {
  set block [ord::get_db_block]
  lassign [band_box] west band_low east band_high
  set trunks 0
  set nets {}
  set cells {}
  foreach cluster $::clusters {
    set inst [$block findInst [lindex $cluster 0]]
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "reset trunk: [lindex $cluster 0]/$pin has no net"
      }
      set name reset_trunk_[lindex $cluster 0]_$pin
      set old_net [$iterm getNet]
      set repeaters [repeat_to_pin [source_net $iterm] $iterm $cell $reach $west $east $name]
      prune_unloaded_buffers $old_net
      foreach repeater $repeaters {
        lappend cells [get_cells [$repeater getName]]
        set net [[$repeater findITerm X] getNet]
        flow_bound_net_length [get_nets [$net getName]] [net_route_allowance $net] $layers
        lappend nets [get_nets [$net getName]]
      }
      incr trunks
    }
  }
  set_dont_touch $nets
  set_dont_touch $cells
  puts "reset trunks: $trunks with [llength $cells] repeaters of $cell"
}

# Trunk from a reset port to the bypass input of its test multiplexer
# The port's buffer stands at the pin in the north-west corner. The trunk
# runs from it down the west margin to the multiplexer's height, then east
# over the west clusters, on met5, and along the band to the multiplexer,
# each stage within the reach, with no repeater over a cluster. Left to the
# repairs, ring_rst_n had reached the multiplexer through 17 buffers of
# the slew repair and 4.28 ns, and u_cluster3 at 8.53 ns, in the final
# layout of 58413bc (flat timing in the shift mode, -0.106 ns against the
# bound of 9.259 ns).
proc plan_port_trunk {port mux_name cell reach layers name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port trunk: no net on port $port"
  }
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "port trunk: $port drives [llength [$port_net getITerms]] pins, not its buffer alone"
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set source [[$buffer findITerm X] getNet]
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    error "port trunk: no instance $mux_name"
  }
  set bypass [$mux findITerm A1]
  if {[$bypass getNet] eq "NULL" || [source_net $bypass] ne $port_net} {
    error "port trunk: $mux_name/A1 is not driven from $port"
  }
  set core [$block getCoreArea]
  set cluster_west 1e9
  set cluster_spans {}
  foreach cluster $::clusters {
    lassign [box_of [lindex $cluster 0]] x0 y0 x1 y1
    set cluster_west [expr {min($cluster_west, $x0)}]
    lappend cluster_spans [list $x0 $x1]
  }
  lassign [pin_centre [$buffer findITerm X]] x_port y_port
  lassign [pin_centre $bypass] x_mux y_mux
  set x_margin [expr {([$core xMin] / 1000.0 + $cluster_west) / 2.0}]
  set points [list [list $x_margin $y_mux]]
  set stages [expr {max(1, int(ceil(($x_mux - $x_margin) / $reach)))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {$x_margin + ($x_mux - $x_margin) * $stage / double($stages)}]
    foreach span $cluster_spans {
      if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
        error "port trunk $name: a repeater at x [format %.1f $x] um would stand over a cluster"
      }
    }
    lappend points [list $x $y_mux]
  }
  set first [expr {abs($x_port - $x_margin) + abs($y_port - $y_mux)}]
  set last [expr {($x_mux - $x_margin) / double($stages)}]
  if {$first > $reach || $last > $reach} {
    error "port trunk $name: stages of [format %.0f $first] and [format %.0f $last] um, over the reach of $reach um"
  }
  set old_net [$bypass getNet]
  set repeaters [build_trunk $source $bypass $cell $points $name]
  prune_unloaded_buffers $old_net
  set nets {}
  foreach repeater $repeaters {
    set net [[$repeater findITerm X] getNet]
    flow_bound_net_length [get_nets [$net getName]] [net_route_allowance $net] $layers
    lappend nets [get_nets [$net getName]]
  }
  set_dont_touch $nets
  set_dont_touch [lmap repeater $repeaters {get_cells [$repeater getName]}]
  puts "port trunk $name: $port to $mux_name with [llength $repeaters] repeaters of $cell,\
    stages of [format %.0f $first] and [format %.0f $last] um"
}

# Buffer beside each band link input of the receiving cluster
# The band link's last segment ran from the repeater in the gap to the
# cluster's met3 pin, and sign-off counts no diffusion for a partition's
# pin across a met4 wire that reaches it through a lower layer: 81.8 um of
# met4 into u_cluster1/b1_in_data[12] read a side area ratio of 535
# against 400 in the sign-off of 58413bc. A buffer beside the pin leaves
# the pin a stub, and the segment from the repeater ends on a cell pin that
# the flow's check and sign-off read alike. The band link segments have
# 1.0 ns of setup slack or more in the flat timing of 58413bc.
proc guard_band_link_inputs {repeaters cell} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set receivers {}
  foreach repeater $repeaters {
    set net [[$repeater findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] ni $::band_link_clusters} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name band_link_receiver -net_name band_link_receiver]
      lappend receivers [$block findInst [get_full_name $buffer]]
    }
  }
  if {[llength $receivers] == 0} {
    error "band link: no cluster input found behind the repeaters"
  }
  puts "band link: [llength $receivers] cluster inputs driven by $cell beside the pin"
  return $receivers
}

read_kit
load_stage 2_floorplan


# Macro ties
set macro_tie_nets [tie_macro_pins $tie_cell]
set_dont_touch $macro_tie_nets
global_connect
puts "macro ties: [llength $macro_tie_nets] nets held whole"

# Abutting links
# Nets that join facing cluster pins across a plain channel stay single
# wires, so that no repair puts a buffer into the channel.
set abutting_nets [abutting_macro_nets $abutting_reach]
set_dont_touch $abutting_nets
puts "abutting links held as plain wires: [llength $abutting_nets]"

# Station registers
# The band-end stations stand at the ends of the memory region nearest to
# their clusters, between the gaps of the outer columns and the band-end
# reach, so that each long bus starts and ends at its planned station.
lassign [band_box] memory_west band_low memory_east band_high
set station_low [expr {$band_low + $band_end_margin}]
set station_high [expr {$band_high - $band_end_margin}]
set west_gap [lindex [column_gaps 0] 0]
set east_gap [lindex [column_gaps end] 1]
# Reset control at the middle of the band
# The synchronizers and test multiplexers of both resets stand midway
# between the band's ends, from which a repeated trunk reaches each
# cluster (plan_reset_trunks below).
set reset_x [expr {($memory_west + $memory_east) / 2.0}]
set reset_y [expr {($band_low + $band_high) / 2.0}]
set reset_region [hold_registers reset_control [list [expr {$reset_x - $reset_region_size / 2.0}] \
  [expr {$reset_y - $reset_region_size / 2.0}] [expr {$reset_x + $reset_region_size / 2.0}] \
  [expr {$reset_y + $reset_region_size / 2.0}]] $reset_prefixes 1]

# The ring reset's synchronizer and test multiplexer stand at the west end
# of the band, nearest ring_rst_n in the north-west corner, the ring's port
# stages in the west margin and the west clusters; a trunk reaches each
# cluster from there (plan_reset_trunks) and another comes from the port
# (plan_port_trunk).
set ring_reset_x [expr {$memory_west + $reset_region_size / 2.0}]
set ring_reset_region [hold_registers ring_reset_control [list [expr {$ring_reset_x - $reset_region_size / 2.0}] \
  [expr {$reset_y - $reset_region_size / 2.0}] [expr {$ring_reset_x + $reset_region_size / 2.0}] \
  [expr {$reset_y + $reset_region_size / 2.0}]] $ring_reset_prefixes 1]

set station_regions [list \
  [hold_registers station_west [list [lindex $west_gap 0] $station_low \
    [expr {$memory_west + $band_end_reach}] $station_high] $west_end_stations] \
  [hold_registers station_east [list [expr {$memory_east - $band_end_reach}] $station_low \
    [lindex $east_gap 1] $station_high] $east_end_stations]]

# Band link
# Its nets stay single wires through global placement and are repeated
# after it.
set band_link [band_link_nets]
set band_link_sta [lmap net $band_link {get_nets [$net getName]}]
set_dont_touch $band_link_sta
puts "band link: [llength $band_link] nets"

# Global placement
# The scan tie is held from buffering, since stitching replaces it, and so
# are the nets between synchronizer stages.
set_dont_touch [get_nets scan_tie_low]
set_dont_touch [synchronizer_nets]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_tie_low]
unset_dont_touch [synchronizer_nets]
report_stage 3_global_place
release_registers [concat $station_regions [list $reset_region $ring_reset_region]]

# Scan chains
source $flow_dir/inola_cgra/scan_stitch.tcl
global_connect
set_dont_touch [synchronizer_nets]

# Lane inputs of the band link clusters
guard_lane_pins $band_link_clusters $lane_guard_pins $lane_guard_buffer
guard_long_outputs [lmap cluster $clusters {lindex $cluster 0}] $output_guard_span $output_guard_buffer

# SRAM inputs
guard_macro_inputs $macro_guard_buffer

# Reset trunks to the clusters
plan_reset_trunks $reset_pins $reset_repeater \
  [dict get $repeater_reach [string map {sky130_fd_sc_hd__ {}} $reset_repeater] met4] $long_net_layers

# Port buffers
# Every switching port gets a buffer of its own, which also keeps each
# port's load and drive independent of the wiring behind it.
buffer_all_ports $port_buffer
strengthen_port_buffers $north_west_pins $north_west_buffer
plan_port_trunk $ring_reset_port $ring_bypass_cell $reset_repeater \
  [dict get $repeater_reach [string map {sky130_fd_sc_hd__ {}} $reset_repeater] met4] $long_net_layers ring_reset_trunk

# Band link repeaters
# One repeater stands in each gap between clusters and SRAM columns, on the
# met5 track that the net takes over the SRAM rows. The pins of each row's
# links lie closer together than met5's free tracks, so the nets are spread
# over tracks near their pins, and each repeater stands at its own track's
# height: repeaters packed into the rows nearest their mean height had
# crowded the tracks, and the router took a third of the nets up into the
# band and back, twice their length, which put 28 repeater pins over the
# slew limit at sign-off.
unset_dont_touch $band_link_sta
set gaps [spaces_of_kind gap]
set gap_x [lmap gap $gaps {
  expr {[lindex $gap 0] + ([lindex $gap 1] - [lindex $gap 0]) * $band_link_gap_share / 2.0}
}]
set reach [dict get $repeater_reach [string map {sky130_fd_sc_hd__ {}} $band_link_repeater] met5]
foreach x_west [lrange $gap_x 0 end-1] x_east [lrange $gap_x 1 end] {
  if {$x_east - $x_west > $reach} {
    error "band link: gaps $x_west and $x_east lie farther apart than the repeater's reach of $reach um"
  }
}
set ordered [lsort -real -index 0 [lmap net $band_link {list [lindex [pin_centre [lindex [$net getITerms] 0]] 1] $net}]]
set heights [assign_tracks [lmap entry $ordered {lindex $entry 0}] \
  [free_met5_tracks [lindex $gap_x 0] [lindex $gap_x end]]]
set repeaters {}
foreach entry $ordered height $heights {
  lappend repeaters {*}[repeat_band_link [lindex $entry 1] $gap_x $height $band_link_repeater]
}
foreach gap $gaps {
  lassign $gap x_low x_high
  set group {}
  foreach entry $repeaters {
    lassign [[lindex $entry 0] getLocation] x y
    if {$x >= $x_low * 1000 && $x < $x_high * 1000} {
      lappend group $entry
    }
  }
  place_at_heights $group $x_low $x_high
}
set repeaters [lmap entry $repeaters {lindex $entry 0}]
lappend repeaters {*}[guard_band_link_inputs $repeaters $band_link_receiver]

# Each net between repeaters, and from and to the cluster pins, stays on
# the upper layers within a length near its straight distance.
set band_link_nets {}
foreach inst $repeaters {
  foreach pin {A X} {
    lappend band_link_nets [[$inst findITerm $pin] getNet]
  }
}
set band_link_nets [lsort -unique $band_link_nets]
foreach net $band_link_nets {
  flow_bound_net_length [get_nets [$net getName]] [net_route_allowance $net] $band_link_layers
}
set band_link_sta [lmap net $band_link_nets {get_nets [$net getName]}]
set_dont_touch $band_link_sta
set_dont_touch [lmap inst $repeaters {get_cells [$inst getName]}]
puts "band link: [llength $repeaters] repeaters on [llength $band_link_nets] nets,\
  met5 tracks from [format %.1f [lindex $heights 0]] to [format %.1f [lindex $heights end]] um"

# Legalize, repair, legalize again
# Repairs are judged on legal places, since the global placer puts some
# buffers where no row is.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
flow_repair_design {*}$repair_design_margins
repair_timing -setup -skip_pin_swap
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Supply pins of the cells added since the last connection
global_connect

report_stage 3_place
report_cells 3_place
save_stage 3_place
