# ==========================================================================
# abstract.tcl : cgra_cluster LEF and timing view of one corner
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/cgra_cluster/settings.tcl

set corner       $::env(CORNER)
set abstract_dir $::env(ABSTRACT_DIR)

read_kit $corner
read_db [file join $build_dir 3_place.odb]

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
read_sdc $view_sdc
source [file join $::env(PLATFORM_DIR) setRC.tcl]
estimate_parasitics -placement

# Views
if {$corner eq $abstract_lef_corner} {
  write_abstract_lef -bloat_occupied_layers [file join $abstract_dir $design_top.lef]
}
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  [file join $abstract_dir ${design_top}_$corner.lib]
