# ==========================================================================
# flat_timing.tcl : both levels timed flat, with bus segments
# ==========================================================================

# Run by flat_timing.sh, which passes every input in the environment.

set step      $::env(FLAT_STEP)
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set out_dir   $::env(FLAT_OUT)
set failures  {}

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

proc finish {} {
  if {[llength $::failures] > 0} {
    puts "flat timing $::step: [llength $::failures] failed"
    exit 1
  }
  puts "flat timing $::step: passed"
  exit 0
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
    finish
  }
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Worst path of one selection as {slack startpoint endpoint pins}, or empty
proc worst_path {delay selection} {
  set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
  list [ns [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]] $pins
}

# ==========================================================================
# Port groups of the cluster, as its constraints budget them
# ==========================================================================

set port_groups {
  side_a_forward_in  input  {a?_in_valid a?_in_data* a?_ev_in_valid a?_ev_in_data}
  side_a_forward_out output {a?_out_valid a?_out_data* a?_ev_out_valid a?_ev_out_data}
  side_a_ready_in    input  {a?_out_ready a?_ev_out_ready}
  side_a_ready_out   output {a?_in_ready a?_ev_in_ready}
  side_b_forward_in  input  {b?_in_valid b?_in_data* b?_ev_in_valid b?_ev_in_data}
  side_b_forward_out output {b?_out_valid b?_out_data* b?_ev_out_valid b?_ev_out_data}
  side_b_ready_in    input  {b?_out_ready b?_ev_out_ready}
  side_b_ready_out   output {b?_in_ready b?_ev_in_ready}
  bank_request       output {bank_req_valid bank_req_write bank_req_tag* bank_req_addr* bank_req_data*}
  bank_credit        input  {bank_req_credit}
  bank_response      input  {bank_rsp_*}
  configuration      input  {cfg_*}
  event              output {event_*}
  ring_in            input  {ring_node_in_*}
  ring_out           output {ring_node_out_*}
  scan_in            input  {scan_in*}
  scan_out           output {scan_out*}
}

# Worst slack of each group, by the level's own constraints or flat
proc report_port_groups {file instances} {
  set handle [open $file w]
  foreach {group direction patterns} $::port_groups {
    puts $handle "# group $group $direction $patterns"
  }
  puts $handle "# slack: group instance setup_ns hold_ns"
  foreach {group direction patterns} $::port_groups {
    foreach instance $instances {
      if {$instance eq "-"} {
        set objects [get_ports -quiet $patterns]
        set selection [expr {$direction eq "input" ? [list -from $objects] : [list -to $objects]}]
      } else {
        set objects [get_pins -quiet [lmap pattern $patterns {string cat $instance / $pattern}]]
        set selection [list -through $objects]
      }
      if {[llength $objects] == 0} {
        fail "port group $group matches no port of $instance"
        continue
      }
      set figures {}
      foreach delay {max min} {
        set worst [worst_path $delay $selection]
        lappend figures [expr {[llength $worst] ? [lindex $worst 0] : "none"}]
      }
      puts $handle [format "%-20s %-12s %10s %10s" $group $instance {*}$figures]
    }
  }
  close $handle
}

# ==========================================================================
# Parasitics and constraints
# ==========================================================================

# Each file is read before the constraints, so that the mean clock arrival
# of the port budgets counts the extracted clock wires, and again after
# them, since a port load set after a file is read is not timed until the
# file is read once more.
proc read_parasitics_and_constraints {files} {
  foreach {path spef} $files {
    require_file $spef
  }
  foreach {path spef} $files {
    read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef
  }
  set ::clock_tree_built 1
  require_file $::env(FLAT_SDC)
  read_sdc $::env(FLAT_SDC)
  foreach {path spef} $files {
    read_spef {*}[expr {$path eq "" ? {} : [list -path $path]}] $spef
  }
}

# Drivers of loaded nets without full parasitics
# Every net with a load must be annotated. An output pin with no net or
# no load has no wire to annotate: the antenna repair's load gates leave
# their outputs open, and such a pin is listed apart.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set open_drivers {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {Found \d+ (partially )?unannotated} $line -> partial]} {
      set kind [expr {$partial eq "" ? "unannotated" : "partly annotated"}]
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        lappend missing "$name (not found)"
        continue
      }
      set pin [sta::get_port_pin $port]
    }
    set net [get_nets -quiet -of_objects $pin]
    set others 0
    if {$net ne "" && $net ne "NULL"} {
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$others <= 0} {
      lappend open_drivers $name
      continue
    }
    lappend missing "$name ($kind, net [get_full_name $net])"
  }

  set handle [open [file join $::out_dir unannotated.txt] w]
  puts $handle [join $missing "\n"]
  close $handle
  set handle [open [file join $::out_dir open_drivers.txt] w]
  puts $handle [join $open_drivers "\n"]
  close $handle
  puts "annotation: [llength $missing] drivers of loaded nets without full parasitics,\
    [llength $open_drivers] drivers without a load"
  if {[llength $missing] > 0} {
    fail "annotation: [llength $missing] drivers of loaded nets have no full parasitics,\
      first [lindex $missing 0], see [file join $::out_dir unannotated.txt]"
  }
  return [list [llength $missing] [llength $open_drivers]]
}

proc read_libraries {} {
  foreach library $::env(FLAT_LIBS) {
    require_file $library
    read_liberty $library
  }
}

# ==========================================================================
# One level: netlist, parasitics and own port slack
# ==========================================================================

if {$step eq "level"} {
  set level $::env(FLAT_LEVEL)

  read_libraries
  require_file $::env(FLAT_NETLIST)
  read_verilog $::env(FLAT_NETLIST)
  if {![link_design -no_black_boxes $level]} {
    fail "link: $level has cells that are neither a module nor a library cell"
    finish
  }
  read_parasitics_and_constraints [list "" $::env(FLAT_SPEF)]
  lassign [check_annotation] missing open_drivers

  # Own slack on port paths
  if {$level eq "cgra_cluster"} {
    set instances {-}
  } else {
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == cgra_cluster" *] {get_full_name $cell}]]
    if {[llength $instances] != 4} {
      fail "level: [llength $instances] instances of cgra_cluster in the top, expected 4"
    }
  }
  report_port_groups [file join $out_dir level_$level.txt] $instances

  set handle [open [file join $out_dir level_${level}_summary.txt] w]
  puts $handle [format "setup_ns %.3f" [worst_slack -max]]
  puts $handle [format "hold_ns  %.3f" [worst_slack -min]]
  puts $handle "missing  $missing"
  close $handle
  finish
}

# ==========================================================================
# Flat: link, annotate, constrain
# ==========================================================================

read_libraries
foreach netlist $::env(FLAT_NETLISTS) {
  require_file $netlist
  read_verilog $netlist
}
if {![link_design -no_black_boxes inola_cgra]} {
  fail "link: inola_cgra has cells that are neither a module nor a library cell"
  finish
}

# Every cluster instance must be linked to the cluster's netlist, not left
# as a box.
set clusters [lsort [lmap cell [get_cells -quiet -filter "ref_name == cgra_cluster" *] {get_full_name $cell}]]
if {[llength $clusters] != 4} {
  fail "link: [llength $clusters] instances of cgra_cluster, expected 4"
}
foreach cluster $clusters {
  set inside [llength [get_cells -quiet $cluster/*]]
  if {![get_property [get_cells $cluster] is_hierarchical] || $inside == 0} {
    fail "link: $cluster holds no cells"
  }
}
if {[llength $failures] > 0} {
  finish
}
puts "linked: [llength [get_cells -hierarchical *]] cells, clusters $clusters"

# Parasitics of the top, then of each cluster under its instance
set files [list "" $::env(FLAT_SPEF_TOP)]
foreach cluster $clusters {
  lappend files $cluster $::env(FLAT_SPEF_CLUSTER)
}
read_parasitics_and_constraints $files
lassign [check_annotation] missing open_drivers

# ==========================================================================
# Flat: worst paths overall and across cluster boundaries
# ==========================================================================

# A latch that borrows reads a slack of exactly zero, which rounding
# would print as -0.000.
proc slack_figure {value} {
  format %.3f [expr {abs($value) < 1e-6 ? 0.0 : $value}]
}

set handle [open [file join $out_dir summary.txt] w]
puts $handle "mode      $mode"
puts $handle "corner    $corner"
puts $handle "setup_ns  [slack_figure [worst_slack -max]]"
puts $handle "setup_tns [slack_figure [total_negative_slack -max]]"
puts $handle "hold_ns   [slack_figure [worst_slack -min]]"
puts $handle "hold_tns  [slack_figure [total_negative_slack -min]]"
puts $handle "cells     [llength [get_cells -hierarchical *]]"
puts $handle "missing   $missing"
puts $handle "open      $open_drivers"
close $handle

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full -fields {cap slew} -digits 3 \
  > [file join $out_dir worst_setup.txt]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full -fields {cap slew} -digits 3 \
  > [file join $out_dir worst_hold.txt]

set boundary [get_pins [lmap cluster $clusters {string cat $cluster /*}]]
set handle [open [file join $out_dir boundary_paths.txt] w]
foreach delay {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] 0 9]
  puts $handle "# [expr {$delay eq "max" ? "setup" : "hold"}]: slack_ns startpoint endpoint"
  foreach end $ends {
    puts $handle [format "%8s  %s  %s" [ns [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
  }
}
close $handle
report_checks -through $boundary -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full -fields {cap slew} -digits 3 > [file join $out_dir boundary_setup.txt]
report_checks -through $boundary -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full -fields {cap slew} -digits 3 > [file join $out_dir boundary_hold.txt]

# ==========================================================================
# Flat: port groups of every cluster instance
# ==========================================================================

report_port_groups [file join $out_dir flat_ports.txt] $clusters

# ==========================================================================
# Flat: long-bus segments
# ==========================================================================

# A segment names its registers by instance pattern, and its cluster pins
# or ports. Every pattern must match and every segment must have paths, or
# the run fails. A queue or the DMA reaches only the input stage of a bank
# within one cycle, so a segment into a bank names the whole bank.
set segments {}
proc segment {bus name args} {
  lappend ::segments [list $bus $name $args]
}

# Bank request and response
# West ports reach banks 0 and 1 first, east ports banks 6 and 7.
foreach port {0 1 2 3} {
  set cluster u_cluster$port
  set queue u_crossbar.gen_port?$port?.u_queue.*
  set station u_crossbar.gen_port?$port?.u_station.*
  set near [expr {$port < 2 ? {0 1} : {6 7}}]
  set far  [expr {$port < 2 ? {6 7} : {0 1}}]
  segment bank "port $port: cluster port register to band-end queue" \
    -from $cluster/u_port_arbiter.port_* -to $queue
  foreach bank [concat $near $far] {
    set reach [expr {$bank in $near ? "nearest" : "farthest"}]
    segment bank "port $port: queue to bank $bank input ($reach)" -from $queue -to u_bank$bank.*
  }
  segment bank "port $port: queue head to bank grant and pop" -from $queue -to $queue
  foreach bank [concat $near $far] {
    set reach [expr {$bank in $near ? "nearest" : "farthest"}]
    segment bank "port $port: bank $bank output to band-end station ($reach)" \
      -from u_bank$bank.out_* -to $station
  }
  segment bank "port $port: band-end station to cluster port response" \
    -from $station -to $cluster/u_port_arbiter.response_*
  segment bank "port $port: credit to cluster port" \
    -through $cluster/bank_req_credit -to $cluster/u_port_arbiter.credits*
}
foreach bank {0 1 2 3 4 5 6 7} {
  segment bank "bank $bank: input register to SRAM pins" \
    -from "u_bank$bank.u_input.*" -to u_sram_bank$bank.u_macro
  segment bank "bank $bank: SRAM read data to output register" \
    -from u_sram_bank$bank.u_macro -to u_bank$bank.out_*
}

# Configuration bus
segment configuration "manager to west station" -from u_manager.cfg_* -to u_station_west.out_cfg_*
segment configuration "manager to east station" -from u_manager.cfg_* -to u_station_east.out_cfg_*
foreach {station cluster} {west 0 west 1 east 2 east 3} {
  segment configuration "$station station to u_cluster$cluster input register" \
    -from u_station_$station.out_cfg_* -to u_cluster$cluster/u_control.input_*
}
segment configuration "west station to stream_in row register" \
  -from "u_station_west.out_cfg_release* u_station_west.out_stream_row*" -to u_stream_in.*
segment configuration "east station to stream_out row register" \
  -from "u_station_east.out_cfg_release* u_station_east.out_stream_row*" -to u_stream_out.*

# Cluster events
foreach {cluster station} {0 west 1 west 2 east 3 east} {
  segment event "u_cluster$cluster event register to $station station" \
    -from u_cluster$cluster/u_control.event_* -to u_station_$station.out_event_*
}
segment event "west station to manager" -from u_station_west.out_event_* -to u_manager.*
segment event "east station to manager" -from u_station_east.out_event_* -to u_manager.*

# DMA to banks and back
foreach bank {0 1 2 3 4 5 6 7} {
  segment dma "request buffer to bank $bank input" -from u_dma.u_request.* -to u_bank$bank.*
}
segment dma "request buffer to bank grant and pop" -from u_dma.u_request.* -to u_dma.u_request.*
foreach context {0 1} {
  segment dma "request buffer to context SRAM $context input" \
    -from u_dma.u_request.* -to u_manager.u_context$context.u_input.*
}
foreach bank {0 1 2 3 4 5 6 7} {
  segment dma "bank $bank output to response queue" -from u_bank$bank.out_* -to u_dma.response*
}

# Band link, row 0 at PE 1 and row 1 at PE 3 of each cluster
foreach {row pe} {0 1 1 3} {
  foreach {sender receiver} {u_cluster1 u_cluster2 u_cluster2 u_cluster1} {
    set segment $sender/pe?$pe?.u_pe.direction?3?
    segment band "row $row data, $sender to $receiver" \
      -from $segment.u_data.* -through "$receiver/b${row}_in_valid $receiver/b${row}_in_data*"
    segment band "row $row data ready, $receiver to $sender" \
      -through $receiver/b${row}_in_ready -to $segment.u_data.*
    segment band "row $row event, $sender to $receiver" \
      -from $segment.u_event.* -through "$receiver/b${row}_ev_in_valid $receiver/b${row}_ev_in_data"
    segment band "row $row event ready, $receiver to $sender" \
      -through $receiver/b${row}_ev_in_ready -to $segment.u_event.*
  }
}

# Ring, in the order the nodes are visited
set nodes {
  u_ring_in                u_ring_in.*
  u_cluster0/u_ring_node   u_cluster0/u_ring_node.out_*
  u_cluster1/u_ring_node   u_cluster1/u_ring_node.out_*
  u_node_manager           u_node_manager.out_*
  u_node_memory            u_node_memory.out_*
  u_node_system            u_node_system.out_*
  u_cluster3/u_ring_node   u_cluster3/u_ring_node.out_*
  u_cluster2/u_ring_node   u_cluster2/u_ring_node.out_*
  u_ring_out               u_ring_out.*
}
segment ring "ring_in pins to pin register" -from "ring_in_*" -to u_ring_in.*
foreach {node outputs} [lrange $nodes 0 end-2] {next_node next_outputs} [lrange $nodes 2 end] {
  segment ring "$node to $next_node" -from $outputs -to $next_node.*
}
segment ring "pin register to ring_out pins" -from u_ring_out.* -to "ring_out_*"

# Stream ports: row 0 at PE 0 and row 1 at PE 2 of the end clusters
segment stream "stream_in pins to pin register" -from "stream_in_valid stream_in_data*" -to u_stream_in.u_buffer.*
segment stream "pin register to stream_in_ready pin" -from u_stream_in.u_buffer.* -to "stream_in_ready"
foreach {row pe} {0 0 1 2} {
  segment stream "stream_in register to u_cluster0 row $row" \
    -from u_stream_in.* -through "u_cluster0/a${row}_in_valid u_cluster0/a${row}_in_data*"
  segment stream "u_cluster0 row $row ready to stream_in register" \
    -through u_cluster0/a${row}_in_ready -to u_stream_in.*
  segment stream "u_cluster3 row $row to stream_out register" \
    -from u_cluster3/pe?$pe?.u_pe.direction?2?.u_data.* -to u_stream_out.*
  segment stream "stream_out ready to u_cluster3 row $row" \
    -from u_stream_out.* -through u_cluster3/a${row}_out_ready
}
segment stream "stream_out pins to pin register" -from "stream_out_ready" -to u_stream_out.u_buffer.*
segment stream "pin register to stream_out pins" -from u_stream_out.u_buffer.* -to "stream_out_valid stream_out_data*"

# Objects of one option: ports, cluster pins or register instances
proc segment_objects {option patterns} {
  set objects {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0 && $option eq "-through"} {
      set found [get_pins -quiet $pattern]
    }
    if {[llength $found] == 0} {
      set found [get_cells -quiet $pattern]
    }
    if {[llength $found] == 0} {
      return {}
    }
    lappend objects {*}$found
  }
  return $objects
}

set handle [open [file join $out_dir segments.txt] w]
set paths [open [file join $out_dir segment_paths.txt] w]
set sram_cells [lmap cell [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {get_full_name $cell}]
puts $handle "# bus | segment | setup_ns | hold_ns | sram | setup startpoint | setup endpoint | hold startpoint | hold endpoint"
foreach entry $segments {
  lassign $entry bus name options
  set selection {}
  foreach {option patterns} $options {
    set objects [segment_objects $option $patterns]
    if {[llength $objects] == 0} {
      fail "segment $bus/$name: $option $patterns matches nothing"
      set selection {}
      break
    }
    lappend selection $option $objects
  }
  if {$selection eq ""} {
    continue
  }

  set row [list $bus $name]
  set ends {}
  set sram 0
  foreach delay {max min} {
    set worst [worst_path $delay $selection]
    if {[llength $worst] == 0} {
      fail "segment $bus/$name: no [expr {$delay eq "max" ? "setup" : "hold"}] path"
      lappend row none
      lappend ends - -
      continue
    }
    lassign $worst slack start end pins
    lappend row $slack
    lappend ends $start $end
    foreach pin $pins {
      if {[lsearch -exact $sram_cells [file dirname $pin]] >= 0} {
        set sram 1
      }
    }
    puts $paths "# $bus | $name | [expr {$delay eq "max" ? "setup" : "hold"}]"
    with_output_to_variable text [list report_checks {*}$selection -path_delay $delay -group_path_count 1 \
      -format full -fields {cap slew} -digits 3]
    puts $paths $text
  }
  puts $handle [join [concat $row $sram $ends] " | "]
}
close $paths
close $handle
puts "segments: [llength $segments] reported"

finish
