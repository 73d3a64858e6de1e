# ==========================================================================
# check_timing_model.tcl : port slack of the flat netlist or of the model
# ==========================================================================

# Run by check_timing_model.sh, which passes every input in the environment.

set step     $::env(MODEL_STEP)
set out_file $::env(MODEL_OUT)
set failures {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "timing model $::step: [llength $::failures] failed"
    exit 1
  }
  puts "timing model $::step: passed"
  exit 0
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "read: missing or empty file $path"
    finish
  }
}

# ==========================================================================
# Constraints of the check
# ==========================================================================

# The model's own constraints, with the port delays counted from the clock
# pin rather than from the mean arrival at the registers, so that the flat
# netlist and the model, which has no registers, are held to the same
# edges. The model's session keeps the derates, which act on the model's
# delay arcs as they would in the chip, and leaves out the lines that name
# registers or library cells inside the level.
proc check_constraints {model_sdc for_model} {
  require_file $model_sdc
  set handle [open $model_sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {$for_model && [regexp {all_registers|get_lib_cells} $line]} {
      continue
    }
    regsub -all {\[at_mean_arrival\s+(\S+)\]} $line {[list -clock \1]} line
    lappend lines $line
  }
  set check_sdc [file join [file dirname $::out_file] check_$::step.sdc]
  set handle [open $check_sdc w]
  puts $handle [join $lines "\n"]
  close $handle
  set ::clock_tree_built 1
  read_sdc $check_sdc
}

# ==========================================================================
# Port slack
# ==========================================================================

# Clock edges of a path as its report gives them, each as clock, rise or
# fall, and time: the launching edge first, then the capturing one.
proc path_edges {path_end} {
  with_output_to_variable text {sta::report_path_end $path_end}
  set edges {}
  foreach {line time clock edge} [regexp -all -inline -line \
    {^\s*\S+\s+(-?[0-9.]+)\s+clock\s+(\S+)\s+\((rise|fall) edge\)} $text] {
    lappend edges [list $clock $edge $time]
  }
  return $edges
}

# Worst setup and hold slack of every port, one line each, with the clock
# and edge of the registers behind it (launching behind an output,
# capturing behind an input) and the port's own late and early figures,
# which are delays from that edge for an output and the setup and hold
# margins for an input. Times are in ns, or 'none' where no path exists.
proc report_ports {patterns} {
  set handle [open $::out_file w]
  set count 0
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks {}
    set figures {}
    set register {none none}
    foreach delay {max min} {
      set ends [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend slacks none
        lappend figures none
        continue
      }
      set path_end [lindex $ends 0]
      lappend slacks [format %.3f [sta::time_sta_ui [$path_end slack]]]
      set edges [path_edges $path_end]
      if {[llength $edges] != 2} {
        fail "report: $name has [llength $edges] clock edges in its $delay path, not 2"
        lappend figures none
        continue
      }
      lassign [lindex $edges [expr {$direction eq "input" ? 1 : 0}]] clock edge time
      if {$delay eq "max"} {
        set register [list $clock $edge]
      }
      if {$direction eq "input"} {
        lappend figures [format %.3f [sta::time_sta_ui [$path_end margin]]]
      } else {
        lappend figures [format %.3f [expr {[get_property $path_end arrival] - $time}]]
      }
    }
    puts $handle [format "%-24s %-7s %9s %9s %-9s %-5s %9s %9s" $name $direction {*}$slacks {*}$register {*}$figures]
    incr count
  }
  close $handle
  puts "ports: $count reported into $::out_file"
  if {$count == 0} {
    fail "ports: no port matches $patterns"
  }
}

set data_ports $::env(MODEL_PORTS)
foreach library $::env(MODEL_LIBS) {
  require_file $library
  read_liberty $library
}

# ==========================================================================
# Flat: both levels' final netlists with their parasitics
# ==========================================================================

if {$step eq "flat"} {
  foreach netlist $::env(MODEL_NETLISTS) {
    require_file $netlist
    read_verilog $netlist
  }
  if {![link_design -no_black_boxes inola_cgra]} {
    fail "link: inola_cgra has cells that are neither a module nor a library cell"
    finish
  }
  set clusters [lmap cell [get_cells -quiet -filter "ref_name == cgra_cluster" *] {get_full_name $cell}]
  if {[llength $clusters] == 0} {
    fail "link: no instance of cgra_cluster"
    finish
  }
  set files [list "" $::env(MODEL_SPEF_TOP)]
  foreach cluster $clusters {
    lappend files $cluster $::env(MODEL_SPEF_CLUSTER)
  }
  foreach {path spef} $files {
    require_file $spef
    read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef
  }
  check_constraints $::env(MODEL_SDC) 0
  foreach {path spef} $files {
    read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef
  }
  report_ports $data_ports
  finish
}

# ==========================================================================
# Model: one instance of the timing model behind the top's own ports
# ==========================================================================

# The wrapper's ports are those of the final netlist's top module.
require_file $::env(MODEL_TOP_NETLIST)
set handle [open $::env(MODEL_TOP_NETLIST)]
set declarations {}
set inside 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s+inola_cgra\s*\(} $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction $range $name]
  } elseif {[regexp {^\s*(wire|endmodule|sky130_|\S+\s+\S+\s*\()} $line] && [llength $declarations] > 0} {
    break
  }
}
close $handle
if {[llength $declarations] == 0} {
  fail "read: no port declarations of inola_cgra in $::env(MODEL_TOP_NETLIST)"
  finish
}

set wrapper [file join [file dirname $out_file] model_wrapper.v]
set handle [open $wrapper w]
puts $handle "module inola_cgra_model_check ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $handle "  $direction $range $name;"
}
puts $handle "  inola_cgra u_model ([join [lmap declaration $declarations {string cat . [lindex $declaration 2] ( [lindex $declaration 2] )}] {, }]);"
puts $handle "endmodule"
close $handle

read_verilog $wrapper
if {![link_design -no_black_boxes inola_cgra_model_check]} {
  fail "link: the model's cell does not match the ports of the final netlist"
  finish
}
check_constraints $::env(MODEL_SDC) 1
report_ports $data_ports
finish
