# ==========================================================================
# eco.tcl : cgra_cluster ECO, context bit 27 keeps the accumulator
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/cgra_cluster/settings.tcl

read_kit $timing_corners
set clock_tree_built 1
read_db $::env(ECO_START)
read_constraints
set block [ord::get_db_block]
set plan_only [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]

# Start cells and their places, which the ECO must keep
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_fill [llength [lsearch -all -glob [dict keys $start_places] FILLER_*]]

# Routing as the route stage set it up, ready for incremental changes
if {!$plan_only} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
}

# Distance from a new cell within which the nets of other cells may be
# routed again, for access to the new cell's pins
set neighbour_halo_um 2.0

# ==========================================================================
# Queries
# ==========================================================================

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance [plain $name]"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc kind_of {master_name} {
  return [string map {sky130_fd_sc_hd__ ""} $master_name]
}

# Nets of a repeater tree from one net, each with its polarity
proc repeater_tree {net} {
  set tree [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net polarity
    dict set tree [$net getName] $polarity
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
        continue
      }
      lappend queue [list [[output_of $inst] getNet] [expr {[is_inverter $inst] ? 1 - $polarity : $polarity}]]
    }
  }
  return $tree
}

# Whether a net depends on one of the source nets through logic alone
proc depends {net sources} {
  if {[dict exists $::depends_memo [$net getName]]} {
    return [dict get $::depends_memo [$net getName]]
  }
  dict set ::depends_memo [$net getName] 0
  set result [dict exists $sources [$net getName]]
  set driver [driver_inst $net]
  if {!$result && $driver ne "NULL" && ![[$driver getMaster] isSequential]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet] $sources]} {
        set result 1
        break
      }
    }
  }
  dict set ::depends_memo [$net getName] $result
  return $result
}

# Cells between a net and the source nets, driver last
proc cone_cells {net sources} {
  set cells {}
  set driver [driver_inst $net]
  if {[dict exists $sources [$net getName]] || $driver eq "NULL" || [[$driver getMaster] isSequential]} {
    return {}
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet] $sources]} {
      foreach cell [cone_cells [$iterm getNet] $sources] {
        if {$cell ni $cells} {
          lappend cells $cell
        }
      }
    }
  }
  lappend cells $driver
  return $cells
}

# ==========================================================================
# Plan
# ==========================================================================

# The change is the slice of bit 26 copied for bit 27: the input buffer,
# the configuration input register and its fanout buffers, the slot flops
# and the cells that read them for the incoming context word, with the
# bit 26 nets of each copy replaced by their bit 27 twins. Two new cells in
# each PE then form the accumulator's clear, in both polarities, from
# that word's bit and slot_active.
set added_cells {}
set rewired_nets {}
set new_nets {}
set counts [dict create]
set serial 0

proc count_cell {group master_name} {
  dict incr ::counts "$group [kind_of $master_name]"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc touch {net} {
  if {$net ne "NULL" && $net ni $::rewired_nets} {
    lappend ::rewired_nets $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A new cell beside a start cell, placed where that cell is; the
# legalizer moves it to the nearest free site.
proc add_cell {group name master_name beside} {
  count_cell $group $master_name
  if {$::plan_only} {
    return NULL
  }
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setOrient [$beside getOrient]
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

# The cell of the same function at a size up to the one given, if larger
proc stronger {master_name size} {
  regexp {_([0-9]+)$} $master_name -> current
  for {} {$size > $current} {set size [expr {$size / 2}]} {
    regsub {_[0-9]+$} $master_name "_$size" candidate
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return $master_name
}

proc twin_name {name} {
  return [string map {{[26]} {[27]} {\[26\]} {\[27\]}} $name]
}

# Bit 26 sources and their bit 27 twins, net name to net
set twins [dict create]

# Port and configuration input register
set port26 [$block findBTerm {cfg_data[26]}]
set port27 [$block findBTerm {cfg_data[27]}]
set input26 [inst_of {u_control.input_data\[26\]$_DFF_P_}]
set input_path26 {}
set net [pin_net $input26 D]
while {[$net getName] ne [[$port26 getNet] getName]} {
  set driver [driver_inst $net]
  if {$driver eq "NULL" || ![is_repeater $driver]} {
    error "eco: cfg_data\[26\] does not reach its input register through repeaters alone"
  }
  set input_path26 [linsert $input_path26 0 $driver]
  set net [pin_net $driver A]
}
if {[$port27 getNet] ne "NULL" && [llength [[$port27 getNet] getITerms]] > 0} {
  error "eco: cfg_data\[27\] already has loads"
}

# Slot flops of bit 26 in each PE
set pe_count 4
set slot_count 8
set clear_cell   sky130_fd_sc_hd__a21boi_4
set clear_n_cell sky130_fd_sc_hd__a21bo_2
set active_cell  sky130_fd_sc_hd__buf_2
set slots26 {}
for {set pe 0} {$pe < $pe_count} {incr pe} {
  for {set slot 0} {$slot < $slot_count} {incr slot} {
    lappend slots26 [inst_of "pe\\\[$pe\\\].u_pe.u_contexts.slot\\\[$slot\\\].word\\\[26\\\]\$_DFF_P_"]
  }
}

# Fanout of the input register's bit 26 through its buffers
set data_tree26 [repeater_tree [pin_net $input26 Q]]
set data_buffers26 {}
foreach name [dict keys $data_tree26] {
  set driver [driver_inst [$block findNet $name]]
  if {$driver ne $input26} {
    lappend data_buffers26 $driver
  }
}

# Cells that form each PE's incoming context bit 26, from the slot flops
# and the data tree, ending at the active context register's input
set cones26 {}
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set sources $data_tree26
  foreach flop [lrange $slots26 [expr {$pe * $slot_count}] [expr {$pe * $slot_count + $slot_count - 1}]] {
    dict set sources [[pin_net $flop Q] getName] 0
  }
  set ::depends_memo [dict create]
  set context26 [inst_of "pe\\\[$pe\\\].u_pe.context_word\\\[26\\\]\$_DFF_P_"]
  lappend cones26 [cone_cells [pin_net $context26 D] $sources]
}

# Accumulator clear: the pins of each PE's accumulator input cone and of
# its clock gate's enable cell that the release reaches, with polarity.
# Each cell with such a pin must feed that cone alone.
set release_tree [repeater_tree [pin_net [inst_of {u_control.input_release$_DFF_PN0_}] Q]]
set clear_pins {}
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set ::depends_memo [dict create]
  set cone [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^pe\[(\d)\]\.u_pe\.accumulator\[\d+\]\$_DFF_P_$} [plain [$inst getName]] -> index] && $index == $pe} {
      lappend flops $inst
      foreach cell [cone_cells [pin_net $inst D] $release_tree] {
        dict set cone [$cell getName] $cell
      }
    }
  }
  set gate [inst_of "pe\\\[$pe\\\].u_pe.u_accumulator_gate.u_cell"]
  set enable_cell [driver_inst [pin_net $gate GATE]]
  set pins {}
  foreach cell [concat [dict values $cone] [list $enable_cell]] {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $release_tree [[$iterm getNet] getName]]} {
        lappend pins [list $iterm [dict get $release_tree [[$iterm getNet] getName]]]
      }
    }
    if {$cell eq $enable_cell} {
      continue
    }
    foreach load [[[output_of $cell] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      if {![dict exists $cone [[$load getInst] getName]] && ([$load getInst] ni $flops || [[$load getMTerm] getName] ne "D")} {
        error "eco: [plain [$cell getName]] in the accumulator cone of pe $pe also feeds [plain [[$load getInst] getName]]"
      }
    }
  }
  lappend clear_pins $pins
}

# Release repeaters that serve one PE's clear pins alone carry the clear
# instead: the root of each such subtree takes the clear at its input, and
# the pins below it keep their nets. The other pins take it directly.
proc clear_subtree_roots {pins} {
  set keys [dict create]
  foreach item $pins {
    set iterm [lindex $item 0]
    dict set keys "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  set members {}
  set found 1
  while {$found} {
    set found 0
    foreach name [dict keys $::release_tree] {
      set net [$::block findNet $name]
      set driver [driver_inst $net]
      if {$driver eq "NULL" || ![is_repeater $driver] || $driver in $members} {
        continue
      }
      set loads 0
      set others 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::diode_cell} {
          continue
        }
        incr loads
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $keys $key] && [$iterm getInst] ni $members} {
          incr others
        }
      }
      if {$loads > 0 && $others == 0} {
        lappend members $driver
        set found 1
      }
    }
  }
  set result {}
  foreach item $pins {
    set driver [driver_inst [[lindex $item 0] getNet]]
    if {$driver ni $members} {
      lappend result $item
    }
  }
  foreach repeater $members {
    set input [$repeater findITerm A]
    if {[driver_inst [$input getNet]] ni $members} {
      lappend result [list $input [dict get $::release_tree [[$input getNet] getName]]]
    }
  }
  return $result
}
set pin_counts {}
for {set pe 0} {$pe < $pe_count} {incr pe} {
  lappend pin_counts [llength [lindex $clear_pins $pe]]
  lset clear_pins $pe [clear_subtree_roots [lindex $clear_pins $pe]]
}

# Release repeaters whose every load, diodes aside, takes the clear or is
# another freed repeater are freed by the change
set rewired_pins [dict create]
foreach pins $clear_pins {
  foreach item $pins {
    set iterm [lindex $item 0]
    dict set rewired_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
set freed {}
set found 1
while {$found} {
  set found 0
  foreach name [dict keys $release_tree] {
    set net [$block findNet $name]
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_repeater $driver] || $driver in $freed} {
      continue
    }
    set kept 0
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_cell
          && ![dict exists $rewired_pins $key] && [$iterm getInst] ni $freed} {
        incr kept
      }
    }
    if {$kept == 0} {
      lappend freed $driver
      set found 1
    }
  }
}

# ==========================================================================
# Edits
# ==========================================================================

set sibling_of [dict create]

# Input path and register
if {!$plan_only} {
  set net27 [$port27 getNet]
  if {$net27 eq "NULL"} {
    set net27 [new_net {cfg_data[27]}]
    $port27 connect $net27
  }
}
foreach repeater $input_path26 {
  set group [expr {[regexp {dly} [[$repeater getMaster] getName]] ? "hold" : "buffer"}]
  set copy [add_cell $group "eco_keep_[incr serial]" [[$repeater getMaster] getName] $repeater]
  if {!$plan_only} {
    attach $copy A $net27
    set net27 [new_net "eco_keep_net_$serial"]
    attach $copy X $net27
  }
}
set input27 [add_cell flop [twin_name [$input26 getName]] [[$input26 getMaster] getName] $input26]
if {!$plan_only} {
  attach $input27 D $net27
  foreach pin {CLK SCE} {
    attach $input27 $pin [pin_net $input26 $pin]
  }
  attach $input27 Q [new_net [twin_name [[pin_net $input26 Q] getName]]]
  dict set twins [[pin_net $input26 Q] getName] [pin_net $input27 Q]
  dict set sibling_of $input27 $input26
}

# Fanout buffers of the register, in tree order
foreach buffer $data_buffers26 {
  set copy [add_cell buffer "eco_keep_[incr serial]" [[$buffer getMaster] getName] $buffer]
  if {!$plan_only} {
    attach $copy [expr {[is_inverter $buffer] ? "Y" : "X"}] [new_net "eco_keep_net_$serial"]
    dict set twins [[[output_of $buffer] getNet] getName] [[output_of $copy] getNet]
  }
}
if {!$plan_only} {
  set copies [lrange $added_cells end-[expr {[llength $data_buffers26] - 1}] end]
  foreach buffer $data_buffers26 copy $copies {
    attach $copy A [dict get $twins [[pin_net $buffer A] getName]]
  }
}

# Slot flops, each on its slot's clock gate beside its bit 26 sibling
foreach flop26 $slots26 {
  set flop27 [add_cell flop [twin_name [$flop26 getName]] [[$flop26 getMaster] getName] $flop26]
  if {!$plan_only} {
    attach $flop27 D [dict get $twins [[pin_net $flop26 D] getName]]
    foreach pin {CLK SCE} {
      attach $flop27 $pin [pin_net $flop26 $pin]
    }
    attach $flop27 Q [new_net [twin_name [[pin_net $flop26 Q] getName]]]
    dict set twins [[pin_net $flop26 Q] getName] [pin_net $flop27 Q]
    dict set sibling_of $flop27 $flop26
  }
}

# Incoming context bit of each PE, and its clear
set slot_active_of {}
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set cone [lindex $cones26 $pe]
  foreach cell $cone {
    # The copies carry the clear's timing, a gating check earlier than the
    # context register's: each is of size 2 at least, and the copy
    # that ends the cone, which drives the clear cells by the accumulator's
    # clock gate, is of size 4.
    set master_name [[$cell getMaster] getName]
    set master_name [stronger $master_name [expr {$cell eq [lindex $cone end] ? 4 : 2}]]
    set copy [add_cell read "eco_keep_[incr serial]" $master_name $cell]
    if {$plan_only} {
      continue
    }
    set out [output_of $cell]
    attach $copy [[$out getMTerm] getName] [new_net "eco_keep_net_$serial"]
    dict set twins [[$out getNet] getName] [[output_of $copy] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[dict exists $twins [$net getName]]} {
          set net [dict get $twins [$net getName]]
        }
        attach $copy [[$iterm getMTerm] getName] $net
      }
    }
  }

  # clear = release & ~(keep & slot_active), and its complement
  set gate [inst_of "pe\\\[$pe\\\].u_pe.u_accumulator_gate.u_cell"]
  set enable_cell [driver_inst [pin_net $gate GATE]]
  set clear [add_cell clear "eco_keep_clear_$pe" $clear_cell $enable_cell]
  set clear_n [add_cell clear "eco_keep_clear_n_$pe" $clear_n_cell $enable_cell]
  # slot_active drives a long net already: the clear cells take it through
  # a buffer of their own beside its flop.
  set active_flop [inst_of "pe\\\[$pe\\\].u_pe.slot_active\$_DFFE_PN0P_"]
  set active_buffer [add_cell buffer "eco_keep_active_$pe" $active_cell $active_flop]
  if {$plan_only} {
    continue
  }
  set keep_net [dict get $twins [[[output_of [lindex $cone end]] getNet] getName]]
  attach $active_buffer A [pin_net $active_flop Q]
  set slot_active [new_net "eco_keep_active_net_$pe"]
  attach $active_buffer X $slot_active
  set release_net ""
  foreach item [lindex $clear_pins $pe] {
    lassign $item iterm polarity
    if {$polarity == 0} {
      set release_net [$iterm getNet]
    }
  }
  if {$release_net eq ""} {
    error "eco: pe $pe has no clear pin on a net of the release's polarity"
  }
  foreach cell [list $clear $clear_n] {
    attach $cell A1 $keep_net
    attach $cell A2 $slot_active
    attach $cell B1_N $release_net
  }
  attach $clear Y [new_net "eco_keep_clear_net_$pe"]
  attach $clear_n X [new_net "eco_keep_clear_n_net_$pe"]
  foreach item [lindex $clear_pins $pe] {
    lassign $item iterm polarity
    attach [$iterm getInst] [[$iterm getMTerm] getName] [expr {$polarity ? [pin_net $clear_n X] : [pin_net $clear Y]}]
  }
}

# ==========================================================================
# Plan report
# ==========================================================================

set plan [open [file join $report_dir eco_plan.txt] w]
puts $plan [format "%-8s %-14s %5s" group cell count]
set total 0
foreach key [lsort [dict keys $counts]] {
  lassign $key group kind
  puts $plan [format "%-8s %-14s %5d" $group $kind [dict get $counts $key]]
  incr total [dict get $counts $key]
}
puts $plan [format "%-8s %-14s %5d" total "" $total]
for {set pe 0} {$pe < $pe_count} {incr pe} {
  set polarities [lmap item [lindex $clear_pins $pe] {lindex $item 1}]
  puts $plan [format "pe %d: %d read cells, %d clear pins reached by %d rewired pins, %d of them inverted" $pe \
    [llength [lindex $cones26 $pe]] [lindex $pin_counts $pe] [llength $polarities] [llength [lsearch -all $polarities 1]]]
}
foreach driver $freed {
  puts $plan "freed: [plain [$driver getName]] ([kind_of [[$driver getMaster] getName]])"
}
close $plan
puts [exec cat [file join $report_dir eco_plan.txt]]
if {$plan_only} {
  exit
}

# ==========================================================================
# Freed cells
# ==========================================================================

# Each freed repeater stays in place as a spare, its input tied low by a
# tie cell of its own beside it, and its output net, with any diode on it,
# left as it was.
set spares {}
foreach driver $freed {
  set tie [add_cell tie "eco_keep_tie_[incr serial]" $tie_cell $driver]
  attach $tie LO [new_net "eco_keep_net_$serial"]
  attach $driver A [pin_net $tie LO]
  $driver setDoNotTouch 1
  lappend spares $driver
}

# ==========================================================================
# Scan
# ==========================================================================

# Each new flop follows its bit 26 sibling on that sibling's chain.
dict for {flop sibling} $sibling_of {
  set q [pin_net $sibling Q]
  set next {}
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1 || [llength [$q getBTerms]] > 0} {
    error "eco: [plain [$sibling getName]] has no single scan successor"
  }
  set successor [lindex $next 0]
  attach $flop SCD $q
  attach [$successor getInst] SCD [pin_net $flop Q]
}

# Chain lengths, each chain traced back from its scan output
proc chain_length {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set last ""
  while {1} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      break
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      error "eco: chain $index meets a net with no driver"
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      incr flops
      if {$last eq ""} {
        set last [$driver getName]
      }
      set net [pin_net $driver SCD]
    } elseif {[$driver findITerm D] ne "NULL"} {
      set net [pin_net $driver D]
    } elseif {[is_repeater $driver]} {
      set net [pin_net $driver A]
    } else {
      error "eco: chain $index meets [plain [$driver getName]]"
    }
  }
  return [list $flops $last]
}
foreach chain $scan_chains {
  set index [lindex $chain 0]
  lassign [chain_length $index] flops last
  puts "scan: chain scan_chain$index holds $flops flops and ends on $last"
}

# ==========================================================================
# Placement
# ==========================================================================

# Only the new cells move: every other cell is locked while they are
# legalized.
proc legalize_new_cells {movable} {
  set held {}
  foreach inst [$::block getInsts] {
    if {$inst ni $movable && [$inst getPlacementStatus] ne "LOCKED" && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
}
global_connect
legalize_new_cells $added_cells
check_placement -verbose

# ==========================================================================
# Routing
# ==========================================================================

# The nets of the new cells and the nets that lost or gained a pin are
# routed again, the rest keep their wires.
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted {}
foreach net $rewired_nets {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $net
  }
}
puts "eco: [llength $rerouted] nets to route again"

# Every other routed net keeps its wires: they are fixed while the router
# runs, so that its repair of spacing cannot move them, and taken as routed
# again after. The nets of the cells beside a new cell, and those whose
# global routes cross one, stay free, since their wires may shut in the
# new cell's pins.
proc neighbour_nets {cells halo} {
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set nets [dict create]
  # nets whose global routes cross a new cell, on any layer
  foreach net [$::block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          dict set nets [$net getName] 1
          break
        }
      }
      if {[dict exists $nets [$net getName]]} {
        break
      }
    }
  }
  # nets of the cells beside a new cell
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
          }
        }
        break
      }
    }
  }
  return $nets
}
proc fix_other_wires {keep free} {
  set fixed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || $net in $keep || [dict exists $free [$net getName]]
        || [$net getWire] eq "NULL" || [$net getWireType] ne "ROUTED"} {
      continue
    }
    $net setWireType FIXED
    lappend fixed $net
  }
  return $fixed
}
proc release_wires {fixed} {
  foreach net $fixed {
    $net setWireType ROUTED
  }
}
global_route -end_incremental
set free [neighbour_nets $added_cells [expr {$neighbour_halo_um * [$block getDbUnitsPerMicron]}]]
set fixed [fix_other_wires $rerouted $free]
puts "eco: [llength $fixed] nets fixed while routing, [dict size $free] nets of the new cells' neighbours free"
detailed_route -output_drc [file join $report_dir 6_eco_drc_route.rpt] -verbose 1
release_wires $fixed

# Antennas on the new wires, with only the diodes placed
set diodes {}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas]
  if {$violations == 0} {
    break
  }
  puts "antennas: round $round, $violations nets break a rule"
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin $antenna_margin -diode_only
  set inserted {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend inserted $inst
    }
  }
  legalize_new_cells $inserted
  global_route -end_incremental
  detailed_route -output_drc [file join $report_dir 6_eco_drc_antennas.rpt] -verbose 1
  set diodes [concat $diodes $inserted]
}

# ==========================================================================
# Fill, checks and outputs
# ==========================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

set wiring_faults [flow_wiring_faults]
puts "6_final: $wiring_faults wiring faults"
report_corners 6_final extracted
report_clock_tree 6_final extracted

# Worst paths into, out of and through the new cells: setup at the slow
# corner and hold at the fast one, each on its own extraction
set new_flops {}
set new_logic {}
foreach inst $added_cells {
  set cell [get_cells [$inst getName]]
  if {[llength $cell] != 1} {
    error "eco: no timing cell for [plain [$inst getName]]"
  }
  if {[[$inst getMaster] isSequential]} {
    lappend new_flops $cell
  } elseif {[$inst getName] ni [lmap tie [lsearch -all -inline $added_cells *tie*] {$tie getName}]} {
    lappend new_logic $cell
  }
}
# Slew and load limits at the slow corner, as sign-off judges them
extract_corner [lindex $corners 0]
report_check_types -max_slew -max_capacitance -violators > [file join $report_dir eco_electrical.txt]
set handle [open [file join $report_dir eco_electrical.txt]]
set electrical [string trim [read $handle]]
close $handle
puts "eco: [expr {$electrical eq "" ? "no pin over its slew or load limit" : "pins over their slew or load limits, see eco_electrical.txt"}] at [lindex $corners 0]"

set paths [file join $report_dir eco_paths.txt]
file delete $paths
foreach {corner side} [list [lindex $corners 0] max [lindex $corners end] min] {
  extract_corner $corner
  foreach {kind selection} [list "into new flops" [list -to $new_flops] "out of new flops" [list -from $new_flops] \
                              "through new logic" [list -through $new_logic]] {
    set part [file join $report_dir eco_paths_part.txt]
    report_checks -path_delay $side -scenes $corner {*}$selection -group_path_count 3 -sort_by_slack \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $part
    set handle [open $part]
    set text [read $handle]
    close $handle
    file delete $part
    if {![regexp -line {^\s+(-?[0-9.]+)\s+slack} $text -> worst]} {
      error "eco: no path $kind at $corner"
    }
    puts "eco: [expr {$side eq "max" ? "setup" : "hold"}] $kind at $corner, worst $worst ns"
    set handle [open $paths a]
    puts $handle "== [expr {$side eq "max" ? "setup" : "hold"}] $kind at $corner\n"
    puts $handle $text
    close $handle
  }
}

lassign [report_route_checks 6_final] antennas markers
report_cells 6_final
if {$wiring_faults > 0} {
  error "6_final: $wiring_faults wiring faults"
}
stop_on_markers 6_final $markers

# Start cells that moved or left, fill aside
set moved 0
set removed 0
dict for {name place} $start_places {
  if {[string match FILLER_* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne [lrange $place 0 1]} {
    incr moved
  }
}

# Cells added by group, diodes apart
foreach inst $diodes {
  count_cell diode [[$inst getMaster] getName]
}
set summary [open [file join $report_dir eco_summary.txt] w]
puts $summary [format "%-16s %6s" figure value]
puts $summary [format "%-16s %6d" start_moved $moved]
puts $summary [format "%-16s %6d" start_removed $removed]
foreach group {flop read clear buffer hold tie diode} {
  set total 0
  dict for {key count} $counts {
    if {[lindex $key 0] eq $group} {
      incr total $count
    }
  }
  puts $summary [format "%-16s %6d" added_$group $total]
}
puts $summary [format "%-16s %6d" spares [llength $spares]]
puts $summary [format "%-16s %6d" nets_touched [llength $rerouted]]
puts $summary [format "%-16s %6d" nets_free [dict size $free]]
close $summary
puts [exec cat [file join $report_dir eco_summary.txt]]
foreach inst $spares {
  puts "eco: spare [plain [$inst getName]] ([kind_of [[$inst getMaster] getName]]), input tied low"
}
if {$moved > 0 || $removed > 0} {
  error "eco: $moved start cells moved and $removed removed"
}

# Database, netlist and the nets that were routed again
save_stage 6_final
write_verilog -remove_cells $physical_cells [file join $build_dir 6_final.v]
set listing [open [file join $report_dir eco_nets.txt] w]
foreach net $rerouted {
  puts $listing [plain [$net getName]]
}
close $listing
