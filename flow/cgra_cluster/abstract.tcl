# ==========================================================================
# abstract.tcl : cgra_cluster LEF and timing view of one corner
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/cgra_cluster/settings.tcl

set corner       $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)

# Gate and diffusion area of each pin of the cell library
proc cell_antenna_areas {lef_file} {
  set channel [open $lef_file]
  set areas [dict create]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
      dict set areas $macro/$pin $kind $value
    }
  }
  close $channel
  return $areas
}

# Antenna areas that each port sees inside the cluster
# Inputs get the gates of the cells on their net, and every port the
# diffusion of drivers and diodes there.
proc port_antenna_areas {cell_areas} {
  set ports [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $cell_areas $key]} {
        continue
      }
      set areas [dict get $cell_areas $key]
      if {[dict exists $areas GATE]} {
        set gate [expr {$gate + [dict get $areas GATE]}]
      }
      if {[dict exists $areas DIFF]} {
        set diff [expr {$diff + [dict get $areas DIFF]}]
      }
    }
    dict set ports [$bterm getName] [list $gate $diff]
  }
  return $ports
}

# Pins of the LEF that state no antenna area though cells stand behind them
# The level above would count no gate behind such a pin and never protect
# it, so the view is refused.
proc pins_without_antenna_areas {lef_file ports} {
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set missing {}
  set pin ""
  foreach line $lines {
    if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> pin]} {
      set stated 0
    } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA} $line]} {
      set stated 1
    } elseif {$pin ne "" && $line eq "  END $pin"} {
      if {!$stated && [dict exists $ports $pin] && [tcl::mathop::+ {*}[dict get $ports $pin]] > 0} {
        lappend missing $pin
      }
      set pin ""
    }
  }
  return $missing
}

read_kit $corner
read_db [file join $build_dir 6_final.odb]

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# view, so those commands are dropped from a run-time copy.
set source_file [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set view_sdc [file join $abstract_dir ${design_top}_views.sdc]
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $copy
set clock_tree_built 1
read_sdc $view_sdc
source [file join $::env(PLATFORM_DIR) setRC.tcl]
extract_corner $corner

# Views
if {$corner eq $abstract_lef_corner} {
  set lef_file [file join $abstract_dir $design_top.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  set missing [pins_without_antenna_areas $lef_file [port_antenna_areas [cell_antenna_areas $::env(CELL_LEF)]]]
  if {[llength $missing] > 0} {
    error "abstract: [llength $missing] pins state no antenna area: [lrange $missing 0 9]"
  }
}
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  [file join $abstract_dir ${design_top}_$corner.lib]
