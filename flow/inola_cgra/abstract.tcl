# ==========================================================================
# abstract.tcl : inola_cgra LEF and timing model of one mode and corner
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/common/backend.tcl
source $flow_dir/inola_cgra/settings.tcl

set corner    $::env(CORNER)
set mode      $::env(MODE)
set views_dir $::env(VIEWS_DIR)
set spef_file [file join $build_dir 6_final_$corner.spef]

# The functional files keep the plain name, and every other mode's carry it.
set model_name [expr {$mode eq "func" ? $design_top : "${design_top}_$mode"}]

read_kit $corner
read_db [file join $build_dir 6_final.odb]

# Constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, so those commands are left out of the copy that the model reads.
set source_file [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set view_sdc [file join $views_dir ${model_name}_model.sdc]
set copy [open $view_sdc w]
set held {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
  if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
    lappend held "$port at $value"
  }
}
close $copy

# Extracted parasitics, read before the constraints so that the mean clock
# arrival of the port budgets counts the clock wires, and again after them,
# since a port load set after the file is read is not timed until then.
if {![file readable $spef_file]} {
  error "abstract: no extracted parasitics $spef_file"
}
read_spef $spef_file
set clock_tree_built 1
read_sdc $view_sdc
read_spef $spef_file

# Every driver of a loaded net must be annotated. Drivers with no load,
# such as unused macro outputs and the antenna repair's load gates, have
# no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach line [lrange [split $text "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found } $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts "annotation: [llength $missing] loaded nets without parasitics, $unloaded drivers without a load"
if {[llength $missing] > 0} {
  error "abstract: [llength $missing] loaded nets have no parasitics in $spef_file, first [lindex $missing 0]"
}

# Views
if {$mode eq "func" && $corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design_top.lef]
}
set model_file [file join $views_dir ${model_name}_$corner.lib]
write_timing_model -library_name ${model_name}_$corner -cell_name $design_top $model_file

# Mode in the library comment
# Pins held by case analysis have no arcs, so the comment names them and
# their values, which the chip's timing must hold too.
set comment "Mode $mode of $design_top at $corner, from [file tail $view_sdc]."
if {[llength $held] > 0} {
  append comment " Case analysis holds [join $held { and }], which have no arcs."
}
set handle [open $model_file]
set library [read $handle]
close $handle
if {[regsub {\n  comment : "";\n} $library "\n  comment : \"$comment\";\n" library] != 1} {
  error "abstract: no empty library comment in $model_file"
}
set handle [open $model_file w]
puts -nonewline $handle $library
close $handle
