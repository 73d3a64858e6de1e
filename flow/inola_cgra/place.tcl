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

# Registers whose names begin with one of the prefixes
# The database keeps the netlist's escapes in front of brackets, which the
# comparison drops.
proc registers_with_prefix {prefixes} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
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
proc hold_registers {name box prefixes} {
  set insts [registers_with_prefix $prefixes]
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

# Repeaters of one gap packed into the free rows nearest their mean height
# The straight-line heights of neighbouring nets lie closer than a row, so
# each repeater takes a slot of its own in height order.
proc settle_repeaters {repeaters x_low x_high y_low y_high} {
  if {[llength $repeaters] == 0} {
    return
  }
  set wanted {}
  set mean 0.0
  foreach inst $repeaters {
    lassign [$inst getLocation] x y
    lappend wanted [list $y $inst]
    set mean [expr {$mean + $y / 1000.0 / [llength $repeaters]}]
  }
  set width [[[lindex $repeaters 0] getMaster] getWidth]
  set slots {}
  foreach run [free_runs $x_low $x_high $y_low $y_high] {
    lassign $run row x x_end
    set y [[$row getBBox] yMin]
    while {$x + $width <= $x_end} {
      lappend slots [list [expr {abs($y / 1000.0 - $mean)}] $x $y [$row getOrient]]
      incr x $width
    }
  }
  if {[llength $slots] < [llength $repeaters]} {
    error "gap $x_low to $x_high has [llength $slots] slots for [llength $repeaters] repeaters"
  }

  # Nearest slots, taken in height order and along each row
  set chosen [lrange [lsort -real -index 0 $slots] 0 [expr {[llength $repeaters] - 1}]]
  set chosen [lsort -integer -index 2 [lsort -integer -index 1 $chosen]]
  foreach entry [lsort -real -index 0 $wanted] slot $chosen {
    set inst [lindex $entry 1]
    $inst setOrient [lindex $slot 3]
    $inst setLocation [lindex $slot 1] [lindex $slot 2]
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

# Repeaters of one band link net, one in each gap
# Each stands at the height that a straight line between the two pins has
# there, so that the wire runs over the SRAMs without a turn. The one in
# the gap beside the receiving cluster keeps the long met5 wire off the
# cluster's pin, whose small gate area would break the antenna rule.
proc repeat_band_link {net gap_x cell} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  lassign [pin_centre $driver] x_driver y_driver
  lassign [pin_centre $load] x_load y_load
  set steps {}
  foreach x $gap_x {
    lappend steps [list [expr {abs($x - $x_driver)}] $x]
  }
  set repeaters {}
  set current [get_nets [$net getName]]
  foreach step [lsort -real -index 0 $steps] {
    set x [lindex $step 1]
    set y [expr {$y_driver + ($y_load - $y_driver) * ($x - $x_driver) / ($x_load - $x_driver)}]
    set inst [insert_buffer -buffer_cell $cell -net $current -location [list $x $y] \
      -buffer_name band_link_repeater -net_name band_link]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    lappend repeaters $inst
    set current [get_nets [[[$inst findITerm X] getNet] getName]]
  }
  return $repeaters
}

read_kit
load_stage 2_floorplan

# Wire estimates from the kit's extraction rules of the slow corner, so
# that the long wires over the SRAMs and clusters are priced as extracted
set_extraction_rules_file [extraction_rules ss_100C_1v60]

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
release_registers $station_regions

# Scan chains
source $flow_dir/inola_cgra/scan_stitch.tcl
global_connect
set_dont_touch [synchronizer_nets]

# Lane inputs of the band link clusters
guard_lane_pins $band_link_clusters $lane_guard_pins $lane_guard_buffer

# Port buffers
# Every switching port gets a buffer of its own, which also keeps each
# port's load and drive independent of the wiring behind it.
buffer_all_ports $port_buffer

# Band link repeaters
# One repeater stands in each gap between clusters and SRAM columns, and the
# long wires between them run on the upper layers.
unset_dont_touch $band_link_sta
set gap_x [lmap gap [spaces_of_kind gap] {
  expr {[lindex $gap 0] + ([lindex $gap 1] - [lindex $gap 0]) * $band_link_gap_share / 2.0}
}]
set repeaters {}
foreach net $band_link {
  lappend repeaters {*}[repeat_band_link $net $gap_x $band_link_repeater]
}
set core [[ord::get_db_block] getCoreArea]
foreach gap [spaces_of_kind gap] {
  lassign $gap x_low x_high
  foreach y_low [list [expr {[$core yMin] / 1000.0}] $band_high] y_high [list $band_low [expr {[$core yMax] / 1000.0}]] {
    set group {}
    foreach inst $repeaters {
      lassign [$inst getLocation] x y
      if {$x >= $x_low * 1000 && $x < $x_high * 1000 && $y >= $y_low * 1000 && $y < $y_high * 1000} {
        lappend group $inst
      }
    }
    settle_repeaters $group $x_low $x_high $y_low $y_high
  }
}
set band_link_nets {}
foreach inst $repeaters {
  foreach pin {A X} {
    lappend band_link_nets [[$inst findITerm $pin] getNet]
  }
}
set band_link_nets [lsort -unique $band_link_nets]
set band_link_sta [lmap net $band_link_nets {get_nets [$net getName]}]
flow_hold_net_layers $band_link_layers $band_link_sta
set_dont_touch $band_link_sta
set_dont_touch [lmap inst $repeaters {get_cells [$inst getName]}]
puts "band link: [llength $repeaters] repeaters on [llength $band_link_nets] nets"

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

report_stage 3_place
report_cells 3_place
save_stage 3_place
