# ==========================================================================
# place.tcl : inola_cgra placement, scan stitching and repair
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/inola_cgra/settings.tcl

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

# Tie cell of its own for the tied pins of each macro
# The synthesized netlist ties every constant pin to one net. Split by
# macro and held as one net each, a cluster's tied lane inputs on the
# channel side cost one wire over its neighbour instead of one a pin.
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
        set base [string map {. _ / _ [ _ ] _} $name]_tie_$output
        set new_tie [odb::dbInst_create $block $tie_master $base]
        set new_net [odb::dbNet_create $block $base]
        [$new_tie findITerm $output] connect $new_net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $new_net
        }
        lappend nets [get_nets $base]
      }
    }
  }
  return $nets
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

# Global placement
# The scan tie is held from buffering, since stitching replaces it, and so
# are the nets between synchronizer stages.
set_dont_touch [get_nets scan_tie_low]
set_dont_touch [synchronizer_nets]
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_tie_low]
unset_dont_touch [synchronizer_nets]
report_stage 3_global_place

# Scan chains
source $flow_dir/inola_cgra/scan_stitch.tcl
global_connect
set_dont_touch [synchronizer_nets]

# Port buffers
# Every switching port gets a buffer of its own, which also keeps each
# port's load and drive independent of the wiring behind it.
buffer_all_ports $port_buffer

# Legalize, repair, legalize again
# Repairs are judged on legal places, since the global placer puts some
# buffers where no row is.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

report_stage 3_place
report_cells 3_place
save_stage 3_place
