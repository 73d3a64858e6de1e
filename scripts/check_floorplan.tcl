# ==========================================================================
# check_floorplan.tcl : placed layout and flow settings against targets
# ==========================================================================

# Run by check_floorplan.sh in openroad, which passes the level, the placed
# DEF, the settings file and the LEF files in the environment.

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)

# Name of the results and pending rows, the level's own unless the ECO'd
# level is checked against the same targets
set result_name [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : $level}]

source [file join [file dirname [info script]] floorplan_targets.tcl]
if {![dict exists $targets $level]} {
  puts "FAIL level: no targets for $level"
  exit 1
}
set target [dict get $targets $level]

set passed 0
set failed 0
set open 0

# Open items of the pending list, under keys without a colon
set pending [dict create]
if {[file readable $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set key [lindex [split $line] 0]
    if {[string match "floorplan/$::result_name/*" $key]} {
      dict set pending [string range $key [string length "floorplan/$::result_name/"] end] [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
}

# A miss on the pending list stays open and fails nothing; a listed item
# that passes has a stale row.
proc verdict {name ok detail} {
  set listed [dict exists $::pending $name]
  if {$ok && $listed} {
    incr ::failed
    puts "FAIL $name: $detail, and its pending row is stale"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$listed} {
    incr ::open
    puts "OPEN $name: $detail ([dict get $::pending $name])"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# A few names of a list, for a readable message
proc some {names {count 4}} {
  set shown [lrange $names 0 [expr {$count - 1}]]
  if {[llength $names] > $count} {
    lappend shown "and [expr {[llength $names] - $count}] more"
  }
  return [join $shown ", "]
}

proc finish {} {
  puts "floorplan $::result_name: $::passed passed, $::failed failed, $::open open"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

# ==========================================================================
# Reading
# ==========================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL"} {
  verdict read 0 "$def_file holds no design"
  finish
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::micron}]
}

# Flow settings, read in an interpreter of their own
set settings [interp create]
if {[catch {$settings eval [list source $settings_file]} message]} {
  verdict settings 0 "$settings_file cannot be read: $message"
  finish
}

proc setting {name} {
  if {![$::settings eval [list info exists ::$name]]} {
    return -code error "$::settings_file does not set $name"
  }
  return [$::settings eval [list set ::$name]]
}

# ==========================================================================
# Outline and settings
# ==========================================================================

lassign [dict get $target die] width height
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
verdict outline [expr {abs($die_width - $width) < 0.01 && abs($die_height - $height) < 0.01}] \
  "die $die_width x $die_height um (target $width x $height)"

dict for {name wanted} [dict get $target settings] {
  if {[catch {setting $name} value]} {
    verdict setting/$name 0 $value
    continue
  }
  if {[string is double -strict $wanted]} {
    set ok [expr {[string is double -strict $value] && abs($value - $wanted) < 0.01}]
  } else {
    set ok [expr {$value eq $wanted}]
  }
  verdict setting/$name $ok "$value (target $wanted)"
}

# ==========================================================================
# Utilization
# ==========================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set free_area [expr {$core_area - $macro_area}]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 100.0}]
set limit [dict get $target max_utilization]
verdict utilization [expr {$utilization <= $limit}] \
  [format "%.1f%% of the core outside macros, taps included (at most %.0f%%)" $utilization $limit]

# ==========================================================================
# Supplies
# ==========================================================================

# Every supply pin on a net, and every supply net with grid wires
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/pins [expr {[llength $loose] == 0 && $supply_pins > 0}] \
  [expr {[llength $loose] ? "[llength $loose] supply pins on no net ([some $loose 3])" : "$supply_pins supply pins on their nets"}]

set bare {}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supply_nets [$net getName]
  if {[llength [$net getSWires]] == 0} {
    lappend bare [$net getName]
  }
}
if {[llength $supply_nets] < 2} {
  verdict supply/grid 0 "a power and a ground net are needed, and the layout has [expr {[llength $supply_nets] ? [join $supply_nets {, }] : {none}}]"
} else {
  verdict supply/grid [expr {[llength $bare] == 0}] \
    [expr {[llength $bare] ? "[join $bare {, }] have no grid wires" : "[join $supply_nets {, }] have grid wires"}]
}

# ==========================================================================
# Layers
# ==========================================================================

proc routing_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -code error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

lassign [dict get $target signal_layers] lowest highest
set low_level  [routing_level $lowest]
set high_level [routing_level $highest]

# Pins on the allowed layers
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of_pin [[$box getTechLayer] getRoutingLevel]
      if {$level_of_pin < $low_level || $level_of_pin > $high_level} {
        lappend outside "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict layers/pins [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "[some $outside]" : "every pin lies on $lowest to $highest"}]

# Supply wires up to the level's own top layer
set supply_top [routing_level [dict get $target supply_layer]]
set above {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_top} {
        lappend above "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict layers/supply [expr {[llength $above] == 0}] \
  [expr {[llength $above] ? "[some [lsort -unique $above]]" : "supply wires stay at or below [dict get $target supply_layer]"}]

# Flow settings: the router's layer range
if {[catch {setting signal_layers} range]} {
  verdict layers/settings 0 $range
} else {
  verdict layers/settings [expr {$range eq "$lowest-$highest"}] "signal layers $range (target $lowest-$highest)"
}

# ==========================================================================
# Pins
# ==========================================================================

# Edge of a pin, the centre of its shapes and their extent in x
proc pin_place {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set die $::die
  if {$x0 <= [$die xMin]} {
    set edge west
  } elseif {$x1 >= [$die xMax]} {
    set edge east
  } elseif {$y1 >= [$die yMax]} {
    set edge north
  } elseif {$y0 <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  return [list $edge [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] [um $x0] [um $x1]]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$bterm getName] [pin_place $bterm]
}

proc pins_matching {patterns} {
  set found {}
  foreach name [dict keys $::pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set unplaced {}
dict for {name place} $pins {
  if {$place eq ""} {
    lappend unplaced $name
  }
}
verdict pins/placed [expr {[llength $unplaced] == 0}] \
  [expr {[llength $unplaced] ? "no shape for [some $unplaced]" : "[dict size $pins] signal pins have shapes"}]

if {$level eq "cgra_cluster"} {

  # Side of every pin
  set wrong {}
  set checked {}
  dict for {edge patterns} [dict get $target sides] {
    foreach name [pins_matching $patterns] {
      lappend checked $name
      set place [dict get $pins $name]
      if {[lindex $place 0] ne $edge} {
        lappend wrong "$name on [lindex $place 0], not $edge"
      }
    }
  }
  set missing {}
  foreach name [dict keys $pins] {
    if {$name ni $checked} {
      lappend missing $name
    }
  }
  verdict pins/sides [expr {[llength $wrong] == 0 && [llength $missing] == 0}] \
    [expr {[llength $wrong] || [llength $missing] ? "[some [concat $wrong $missing]]" : "[llength $checked] pins on side A (west) or B (east) as specified"}]

  # Partners level across the cluster
  set apart {}
  set pairs 0
  foreach pair [dict get $target level_pairs] {
    lassign $pair west_pattern east_pattern
    foreach name [pins_matching [list [string map {% *} $west_pattern]]] {
      set rest [string range $name [string first % $west_pattern] end]
      if {[string first % $west_pattern] < 0} {
        set rest ""
      }
      set partner [string map [list % $rest] $east_pattern]
      if {![dict exists $pins $partner]} {
        lappend apart "$name has no partner $partner"
        continue
      }
      incr pairs
      set dy [expr {[lindex [dict get $pins $name] 2] - [lindex [dict get $pins $partner] 2]}]
      if {abs($dy) > 0.001} {
        lappend apart [format "%s and %s %.3f um apart" $name $partner $dy]
      }
    }
  }
  verdict pins/level [expr {[llength $apart] == 0 && $pairs > 0}] \
    [expr {[llength $apart] ? "[some $apart]" : "$pairs pin pairs lie level across the cluster"}]

  # Middle group level with the band of the top
  lassign [dict get $target band] band_low band_high
  set outside {}
  set middle 0
  foreach name [pins_matching [dict get $target band_pins]] {
    incr middle
    set y [lindex [dict get $pins $name] 2]
    if {$y eq ""} {
      lappend outside "$name without a shape"
    } elseif {$y < $band_low || $y > $band_high} {
      lappend outside [format "%s at y %.2f" $name $y]
    }
  }
  verdict pins/band [expr {[llength $outside] == 0 && $middle > 0}] \
    [expr {[llength $outside] ? "[llength $outside] pins off the band's [format {%.2f to %.2f} $band_low $band_high] um: [some $outside]" : [format "%d pins of the middle group within the band's %.2f to %.2f um" $middle $band_low $band_high]}]

} else {

  # Pin groups on their edges and x ranges
  set wrong {}
  set grouped 0
  foreach group [dict get $target pin_groups] {
    lassign $group edges x_from x_to patterns
    set allowed [expr {$edges eq "north_or_south" ? {north south} : [list $edges]}]
    foreach name [pins_matching $patterns] {
      incr grouped
      lassign [dict get $pins $name] edge x y x0 x1
      if {$edge ni $allowed || $x0 < $x_from || $x1 > $x_to} {
        lappend wrong [format "%s on %s from x %.2f to %.2f, not %s within %.2f to %.2f" $name $edge $x0 $x1 $edges $x_from $x_to]
      }
    }
  }
  verdict pins/groups [expr {[llength $wrong] == 0 && $grouped > 0}] \
    [expr {[llength $wrong] ? "[some $wrong]" : "$grouped pins in their groups"}]

  # Nothing on the short edges
  set short {}
  dict for {name place} $pins {
    if {[lindex $place 0] in {west east inside}} {
      lappend short "$name on [lindex $place 0]"
    }
  }
  verdict pins/short_edges [expr {[llength $short] == 0}] \
    [expr {[llength $short] ? "[some $short]" : "no pin on a short edge"}]
}

# ==========================================================================
# Macros and keep-outs
# ==========================================================================

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Instance of a wrapper, named alone or with its macro below it
proc find_macro {prefix} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {$name eq $prefix || [regexp "^[string map {[ \\[ ] \\]} $prefix](\[^0-9A-Za-z_\].*)\$" $name]} {
      return $inst
    }
  }
  return ""
}

if {$level eq "inola_cgra"} {
  set tolerance [dict get $target position_tolerance]
  set spans {}

  # Clusters
  set wrong {}
  dict for {name wanted} [dict get $target clusters] {
    lassign $wanted x orient
    set inst [find_macro $name]
    if {$inst eq ""} {
      lappend wrong "$name is missing"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend spans [list $x0 $x1 $name]
    if {abs($x0 - $x) > $tolerance || [$inst getOrient] ne $orient} {
      lappend wrong [format "%s at x %.2f %s, not %.0f %s" $name $x0 [$inst getOrient] $x $orient]
    }
    if {$y0 < [um [$die yMin]] || $y1 > [um [$die yMax]]} {
      lappend wrong "$name leaves the die"
    }
  }
  verdict macros/clusters [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[some $wrong]" : "four clusters in place, the east two mirrored"}]

  # SRAMs: columns, rows and orientation
  set wrong {}
  lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
  set rows {}
  foreach column [dict get $target sram_columns] {
    lassign $column x north south
    foreach {name orient side} [list $north R0 north $south MX south] {
      set inst [find_macro $name]
      if {$inst eq ""} {
        lappend wrong "$name is missing"
        continue
      }
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      dict lappend rows $side [list $x0 $y0 $x1 $y1]
      if {$side eq "north"} {
        lappend spans [list $x0 $x1 "column of $name"]
        set flush [expr {abs($y1 - $core_y1) <= $tolerance}]
      } else {
        set flush [expr {abs($y0 - $core_y0) <= $tolerance}]
      }
      if {abs($x0 - $x) > $tolerance || [$inst getOrient] ne $orient || !$flush} {
        lappend wrong [format "%s at (%.2f, %.2f) %s, not x %.0f %s flush with the %s core edge" \
                         $name $x0 $y0 [$inst getOrient] $x $orient $side]
      }
    }
  }
  verdict macros/srams [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[some $wrong]" : "ten SRAMs in five columns, north as drawn and south flipped"}]

  # No macro overlaps another
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getName] {*}[box_um [$inst getBBox]]]
    }
  }
  set overlaps {}
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] name ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] other bx0 by0 bx1 by1
      if {min($ax1, $bx1) - max($ax0, $bx0) > 0.001 && min($ay1, $by1) - max($ay0, $by0) > 0.001} {
        lappend overlaps "$name and $other"
      }
    }
  }
  verdict macros/overlaps [expr {[llength $overlaps] == 0}] \
    [expr {[llength $overlaps] ? "[some $overlaps]" : "[llength $boxes] macros, none overlapping"}]

  # Channels between clusters and the memory region, and the margins
  set memory {}
  set others {}
  foreach span $spans {
    if {[string match "column*" [lindex $span 2]]} {
      lappend memory $span
    } else {
      lappend others $span
    }
  }
  if {[llength $memory]} {
    set memory [lsort -real -index 0 $memory]
    lappend others [list [lindex $memory 0 0] [lindex $memory end 1] "the memory region"]
  }
  set wrong {}
  set edge_x [um [$die xMin]]
  set last "the west edge"
  foreach span [concat [lsort -real -index 0 $others] [list [list [um [$die xMax]] 0 "the east edge"]]] {
    lassign $span x0 x1 name
    set gap [expr {$x0 - $edge_x}]
    if {$gap > [dict get $target max_channel] + 0.001 || $gap < 0} {
      lappend wrong [format "%.2f um between %s and %s" $gap $last $name]
    }
    set edge_x $x1
    set last $name
  }
  verdict keepouts/channels [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[some $wrong]" : [format "channels and margins at most %.0f um" [dict get $target max_channel]]}]

  # Soft placement blockages over the gaps between SRAM columns
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [box_um [$blockage getBBox]]
    }
  }
  set uncovered {}
  set gaps 0
  dict for {side boxes} $rows {
    set boxes [lsort -real -index 0 $boxes]
    for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
      lassign [lindex $boxes $i] -> y0 x0 y1
      lassign [lindex $boxes [expr {$i + 1}]] x1
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      if {$area <= 0} {
        continue
      }
      incr gaps
      set best 0.0
      foreach box $soft {
        lassign $box bx0 by0 bx1 by1
        set w [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set h [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$w > 0 && $h > 0} {
          set best [expr {max($best, $w * $h / $area)}]
        }
      }
      if {$best < 0.99} {
        lappend uncovered [format "%s gap at x %.0f to %.0f is %.0f%% covered" $side $x0 $x1 [expr {100 * $best}]]
      }
    }
  }
  verdict keepouts/gaps [expr {[llength $uncovered] == 0 && $gaps > 0}] \
    [expr {[llength $uncovered] ? "[some $uncovered]" : "$gaps gaps between SRAM columns under soft blockages"}]
}

# ==========================================================================
# Scan chains
# ==========================================================================

proc master_of {iterm} {
  return [[$iterm getInst] getMaster]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc is_latch {master} {
  return [regexp {__dl[a-z]*_[0-9]+$} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf[a-z0-9]*|dlygate[a-z0-9]*|dlymetal[a-z0-9]*)_[0-9]+$} [$master getName]]
}

proc is_plain_flop {master} {
  return [regexp {__(df|edf|dfb|dfr|dfs|dfx)[a-z]*_[0-9]+$} [$master getName]]
}

# Output iterm or input port that drives a net
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Port whose clock reaches a pin, through buffers, inverters and gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$object getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Chain from scan_out[k] back to its input, as {start members problem}
proc trace_chain {port} {
  set members {}
  set seen [dict create]
  set net [$port getNet]
  while {1} {
    lassign [driver_of $net] kind object
    if {$kind eq ""} {
      return [list "" $members "a net with no driver"]
    }
    if {$kind eq "port"} {
      return [list [$object getName] $members ""]
    }
    set inst [$object getInst]
    set name [$inst getName]
    set pin "$name/[[$object getMTerm] getName]"
    if {[dict exists $seen $pin]} {
      return [list "" $members "a loop at $pin"]
    }
    dict set seen $pin 1
    set master [$inst getMaster]
    if {[is_scan_flop $inst]} {
      lappend members [list flop $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[$master isBlock]} {
      set pin [[$object getMTerm] getName]
      if {![regexp {^(lane_scan_out|scan_out)(\[[0-9]+\])$} $pin -> stem bit]} {
        return [list "" $members "$name/$pin, which is no scan output of the block"]
      }
      set stem [expr {$stem eq "scan_out" ? "scan_in" : "lane_scan_in"}]
      lappend members [list block $inst]
      set net [[$inst findITerm $stem$bit] getNet]
    } elseif {[is_latch $master] && [$inst findITerm D] ne "NULL"} {
      lappend members [list latch $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_plain_flop $master] && [$inst findITerm D] ne "NULL"} {
      lappend members [list stage $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $members "$name ([$master getName]), which is no scan element"]
    }
  }
}

# Clock pin of a chain's flop, stage flop or latch
proc clock_pin {inst} {
  foreach name {CLK GATE_N GATE} {
    if {[set iterm [$inst findITerm $name]] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Each chain from its own scan_in to its scan_out, clocked by its domain's
# clock, with the cluster passes, stage flops, latches and own flops that
# its level asks for
set domains [dict get $target scan_domains]
set wanted_elements [dict get $target scan_elements]
set chained [dict create]
set stages [dict create]
set chain_count 0
set broken {}
set mixed {}
set miscounted {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  lassign [trace_chain $bterm] start members problem
  if {$problem ne "" || $start ne "scan_in\[$chain\]"} {
    lappend broken "chain $chain: [expr {$problem ne "" ? "meets $problem" : "starts at $start"}]"
    continue
  }
  incr chain_count
  set wanted [expr {[dict exists $domains $chain] ? [dict get $domains $chain] : ""}]
  set counts [dict create block 0 stage 0 latch 0 flop 0]
  foreach member $members {
    lassign $member kind inst
    dict incr counts $kind
    if {$kind eq "block"} {
      continue
    }
    dict set chained [$inst getName] $chain
    if {$kind eq "stage"} {
      dict set stages [$inst getName] $chain
    }
    set clock [clock_port [clock_pin $inst]]
    if {$clock ne $wanted} {
      lappend mixed "[$inst getName] on $clock in chain $chain of $wanted"
    }
  }
  set found [list [dict get $counts block] [dict get $counts stage] [dict get $counts latch] \
    [expr {[dict get $counts flop] > 0 ? "some" : "none"}]]
  if {![dict exists $wanted_elements $chain]} {
    lappend miscounted "chain $chain is not among the targets"
  } elseif {$found ne [dict get $wanted_elements $chain]} {
    lappend miscounted "chain $chain holds {$found}, not {[dict get $wanted_elements $chain]}"
  }
  puts [format "     chain %d on %s: %d flops, %d cluster passes, %d stage flops, %d latches" $chain $wanted \
    [dict get $counts flop] [dict get $counts block] [dict get $counts stage] [dict get $counts latch]]
}
set chains_wanted [dict get $target scan_chains]
verdict scan/chains [expr {[llength $broken] == 0 && $chain_count == $chains_wanted}] \
  [expr {[llength $broken] ? "[some $broken 8]" : "$chain_count chains from scan_in to scan_out (target $chains_wanted)"}]
verdict scan/domains [expr {[llength $mixed] == 0 && $chain_count > 0}] \
  [expr {[llength $mixed] ? "[some $mixed]" : "every chained flop and latch is clocked by its chain's clock"}]
verdict scan/elements [expr {[llength $miscounted] == 0 && $chain_count > 0}] \
  [expr {[llength $miscounted] ? "[some $miscounted 8]" : "every chain holds the cluster passes, stage flops, latches and own flops of its target"}]

# Every flop on a chain; a flop without scan only as a chain's stage flop
set loose {}
set plain {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    incr total
    if {![dict exists $chained [$inst getName]]} {
      lappend loose [$inst getName]
    }
  } elseif {[is_plain_flop $master] && ![dict exists $stages [$inst getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
verdict scan/flops [expr {[llength $loose] == 0 && [llength $plain] == 0 && $total > 0}] \
  [expr {[llength $loose] || [llength $plain] ? "[llength $loose] scan flops off every chain ([some $loose 3]); [llength $plain] flops without scan ([some $plain 3])" : "all $total scan flops are on chains, with [dict size $stages] stage flops"}]

# Stage flops at the band's west end and latches of the crossings in the
# east margin
if {[dict exists $target scan_places]} {
  set misplaced {}
  set placed 0
  foreach member [dict get $target scan_places] {
    lassign $member kind x_from x_to
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $chained $name]} {
        continue
      }
      set master [$inst getMaster]
      set is_kind [expr {$kind eq "stage" ? [dict exists $stages $name] : [is_latch $master]}]
      if {!$is_kind} {
        continue
      }
      incr placed
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < $x_from || $x1 > $x_to} {
        lappend misplaced [format "%s %s at x %.2f to %.2f, not within %.2f to %.2f" $kind $name $x0 $x1 $x_from $x_to]
      }
    }
  }
  verdict scan/places [expr {[llength $misplaced] == 0 && $placed > 0}] \
    [expr {[llength $misplaced] ? "[some $misplaced]" : "$placed stage flops and latches at the band's west end and in the east margin"}]
}

# A synchronizer's first stage feeds its second stage and nothing else
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]]} {
      lappend found {*}[loads_of [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]]
    } else {
      lappend found [$inst getName]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found "port [$bterm getName]"
  }
  return $found
}

set stray {}
set stages 0
foreach inst [$block getInsts] {
  if {![regexp {^(.*[./])stage1(\$.*)?$} [$inst getName] -> head tail]} {
    continue
  }
  if {![is_scan_flop $inst] && ![is_plain_flop [$inst getMaster]]} {
    continue
  }
  incr stages
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    lappend stray "[$inst getName] has no output net"
    continue
  }
  foreach load [lsort -unique [loads_of [$output getNet]]] {
    if {![regexp {^(.*[./])stage2(\$.*)?$} $load -> other] || $other ne $head} {
      lappend stray "[$inst getName] feeds $load"
    }
  }
}
verdict scan/synchronizers [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? "[some $stray]" : "$stages first stages feed only their second stage"}]

finish
