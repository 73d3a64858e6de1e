# ==========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==========================================================================

# ==========================================================================
# Swap
# ==========================================================================

# Scan twin of a flop master, or an empty string
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${library}s$cell]
  if {$twin eq "NULL"} {
    error "flop $master_name has no scan twin"
  }
  return $twin
}

# Replace one instance by another master, keeping name, place, region and nets
# The database refuses a master with more pins, so the instance is made
# anew; pins that the old master lacks are left open.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $inst
  }
  if {$status ne "NONE"} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
  }
  return $inst
}

# Swap every flop for its scan twin, but for the kept instances
# Scan data and enable stay tied low until the chains are stitched.
proc swap_scan_flops {tie_master_name {kept {}}} {
  set block [ord::get_db_block]
  set tie_master [[ord::get_db] findMaster $tie_master_name]
  set tie [odb::dbInst_create $block $tie_master scan_tie]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm LO] connect $tie_net
  set swapped 0
  foreach inst [$block getInsts] {
    if {[$inst getName] in $kept} {
      continue
    }
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set inst [replace_master $inst $twin]
    [$inst findITerm SCD] connect $tie_net
    [$inst findITerm SCE] connect $tie_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

# ==========================================================================
# Clock domains
# ==========================================================================

# Port that clocks a pin, traced back through buffers, inverters and gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ==========================================================================
# Scan elements of the RTL
# ==========================================================================

# Register that drives an instance pin, through buffers and inverters, or
# an empty string
proc register_driving {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Registers that drive the bits of a bus pin of one instance, as a dict
# from bit to register; bits that no register drives are left out
proc registers_driving_bus {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set found [dict create]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(.*)\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> stem bit] || $stem ne $pin_name} {
      continue
    }
    set register [register_driving $iterm]
    if {$register ne ""} {
      dict set found $bit $register
    }
  }
  return $found
}

# ==========================================================================
# Chains
# ==========================================================================

# Scan flops of one clock domain as units placed at their centres
# A synchronizer's two stages form one unit, first stage ahead, so that no
# chain ends on a first stage and its output reaches nothing else.
proc scan_units {clock_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] eq $clock_port} {
      dict set flops [$inst getName] $inst
    }
  }
  set units {}
  set taken [dict create]
  dict for {name inst} $flops {
    if {[dict exists $taken $name]} {
      continue
    }
    set members [list $inst]
    if {[regexp {^(.*[./])stage1(\$.*)?$} $name -> head tail]} {
      set second [synchronizer_second_stage $inst $flops]
      if {$second eq ""} {
        error "synchronizer stage $name feeds no second stage"
      }
      lappend members $second
      dict set taken [$second getName] 1
    } elseif {[regexp {^(.*[./])stage2(\$.*)?$} $name]} {
      continue
    }
    dict set taken $name 1
    set box [[lindex $members 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    lappend units [list $x $y $members]
  }
  return $units
}

# Flop whose data pin the first stage drives alone, through buffers if any
proc synchronizer_second_stage {first flops} {
  set net [[$first findITerm Q] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flops [$inst getName]]} {
      return $inst
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Nets from synchronizer first stages, which must stay short single wires
proc synchronizer_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*[./])stage1(\$.*)?$} [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      if {$net ne "NULL"} {
        lappend nets [get_nets [$net getName]]
      }
    }
  }
  return $nets
}

# Flop with an asynchronous reset or set
proc has_reset {inst} {
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

# Units of a walk, the last one ending on a flop with a reset
# A chain's last flop drives the scan output through the lockup latch in
# operation too, so a flop without reset there leaves that output unknown
# after reset. The nearest such unit before the end is moved last.
proc end_on_reset {walk} {
  for {set index [expr {[llength $walk] - 1}]} {$index >= 0} {incr index -1} {
    if {[has_reset [lindex $walk $index 2 end]]} {
      set unit [lindex $walk $index]
      return [concat [lreplace $walk $index $index] [list $unit]]
    }
  }
  error "scan: a chain of [llength $walk] units holds no flop with a reset"
}

# Units walked in columns, west to east or east to west
# The walk turns at the end of each column.
proc walk_columns {units column_width direction} {
  set columns [dict create]
  foreach unit $units {
    set column [expr {int(floor([lindex $unit 0] / $column_width))}]
    dict lappend columns $column $unit
  }
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
  set walk {}
  set upward 1
  foreach column [lsort -integer $order [dict keys $columns]] {
    if {$upward} {
      lappend walk {*}[lsort -real -increasing -index 1 [dict get $columns $column]]
    } else {
      lappend walk {*}[lsort -real -decreasing -index 1 [dict get $columns $column]]
    }
    set upward [expr {!$upward}]
  }
  return $walk
}

# Flops of a walk in order, its last unit one with a reset
proc walk_flops {walk} {
  set order {}
  foreach unit [end_on_reset $walk] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Units split into bands by height, each walked in columns from west to east
# A chain thus ends at the east side.
proc order_chains {units chain_count column_width} {
  set units [lsort -real -index 1 $units]
  set total [llength $units]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [walk_flops [walk_columns [lrange $units $first $last] $column_width east]]
  }
  return $chains
}

# Units in one chain that runs east through the south half and comes back
# west through the north half, so that it ends near its start
proc order_loop {units column_width} {
  set units [lsort -real -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set outward [walk_columns [lrange $units 0 [expr {$half - 1}]] $column_width east]
  set back [walk_columns [lrange $units $half end] $column_width west]
  return [walk_flops [concat $outward $back]]
}

# Drivers of a net are cut off, and cells left driving nothing are removed
proc clear_drivers {net} {
  set dropped {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend dropped [$iterm getInst]
      $iterm disconnect
    }
  }
  while {[llength $dropped] > 0} {
    set inst [lindex $dropped 0]
    set dropped [lrange $dropped 1 end]
    set in_use 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0} {
          set in_use 1
        }
      } else {
        lappend inputs $pin_net
      }
    }
    if {$in_use || [[$inst getMaster] isSequential]} {
      continue
    }
    foreach pin_net $inputs {
      foreach iterm [$pin_net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
          lappend dropped [$iterm getInst]
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Flops chained from a start net to an end net through a lockup latch
# The latch opens while the clock is low, so that the next domain's first
# flop gets half a cycle of hold margin whatever the clock skew. It stands
# at the chain's exit, which keeps the half-cycle path behind it short.
# Without a latch master the end net's ports move to the last flop's
# output.
proc stitch_chain {name flops start_net end_net enable_net clock_net latch_master_name} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable_net
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_q[$inst getId]]
      [$inst findITerm Q] connect $previous
    }
  }
  clear_drivers $end_net
  if {$latch_master_name eq ""} {
    foreach bterm [$end_net getBTerms] {
      $bterm connect $previous
    }
    if {[llength [$end_net getITerms]] == 0} {
      odb::dbNet_destroy $end_net
    }
  } else {
    set latch_master [[ord::get_db] findMaster $latch_master_name]
    set latch [odb::dbInst_create $block $latch_master ${name}_lockup]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm Q] connect $end_net
    lassign [exit_point $end_net] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  puts "scan: chain $name holds [llength $flops] flops and ends on [[lindex $flops end] getName]"
}

# Core point nearest to the first pin that a net reaches
proc exit_point {net} {
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  set box [lindex $boxes 0]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 3000)}]
  return [list $x $y]
}

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Scan tie removed once nothing reads it
proc remove_scan_tie {} {
  set block [ord::get_db_block]
  set net [$block findNet scan_tie_low]
  if {$net eq "NULL"} {
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $loads] > 0} {
    error "scan tie still drives [llength $loads] pins: [lrange $loads 0 9]"
  }
  odb::dbInst_destroy [$block findInst scan_tie]
  odb::dbNet_destroy $net
}

# Scan flops in the block
proc count_scan_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Net on a pin of an instance, made if the pin has none
proc instance_pin_net {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${inst_name}_[string map {[ _ ] _} $pin_name]]
    $iterm connect $net
  }
  return $net
}

# Input pin of an instance moved onto a net of its own
proc split_instance_pin {inst_name pin_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  $iterm disconnect
  set net [odb::dbNet_create $block ${inst_name}_[string map {[ _ ] _} $pin_name]_scan]
  $iterm connect $net
  return $net
}
