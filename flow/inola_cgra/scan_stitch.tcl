# ==========================================================================
# scan_stitch.tcl : inola_cgra chain segments between the clusters
# ==========================================================================

# Each chain leaves u_cluster1 on side B, passes the top's flops of its
# clock from west to east, and enters the return lane of u_cluster2.
set enable_net [port_net $scan_enable_port]

# Flops chained from a start net, the last one driving the end pin itself
# No lockup latch stands at this exit, since behind one the lanes of
# u_cluster2 and u_cluster3 would form a half-cycle path, which they do not
# fit at the slow corner. The latch stands where the chain turns back into
# u_cluster3 instead.
proc stitch_segment {name flops start_net end_iterm enable_net} {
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
  $end_iterm disconnect
  $end_iterm connect $previous
  puts "scan: chain $name holds [llength $flops] flops"
}
lassign $scan_segment_start start_inst start_pin
lassign $scan_segment_end end_inst end_pin

# Segments by clock domain
set chained 0
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set indexes [lmap chain $scan_chains {
    if {[lindex $chain 1] ne $clock} continue
    lindex $chain 0
  }]
  set orders [order_chains [scan_units $clock] [llength $indexes] $scan_column_width]
  foreach index $indexes flops $orders {
    set start_net [instance_pin_net $start_inst $start_pin\[$index\]]
    set end_iterm [[[ord::get_db_block] findInst $end_inst] findITerm $end_pin\[$index\]]
    stitch_segment scan_segment$index $flops $start_net $end_iterm $enable_net
    incr chained [llength $flops]
  }
}
remove_scan_tie

# Lockup latches where the chains turn back into u_cluster3
# Each latch, open while its clock is low, stands beside the pin in the
# east margin, so that the lanes keep a whole cycle and the latch drives a
# short half-cycle path into the cluster.
lassign $scan_lockup_pin lockup_inst lockup_pin
foreach chain $scan_chains {
  lassign $chain index clock
  set block [ord::get_db_block]
  set iterm [[$block findInst $lockup_inst] findITerm $lockup_pin\[$index\]]
  set lane_net [$iterm getNet]
  $lane_net setDoNotTouch 0
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] scan_segment${index}_lockup]
  set latch_net [odb::dbNet_create $block scan_segment${index}_lockup_q]
  $iterm disconnect
  $iterm connect $latch_net
  [$latch findITerm D] connect $lane_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm GATE_N] connect [port_net $clock]
  lassign [exit_point $latch_net] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
}

# Chain outputs
# The return lane of u_cluster0 drives scan_out, in place of the constant
# that the netlist holds there until the chains exist.
lassign $scan_return return_inst return_pin
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set port [port_net scan_out\[$index\]]
  clear_drivers $port
  set iterm [[[ord::get_db_block] findInst $return_inst] findITerm $return_pin\[$index\]]
  $iterm disconnect
  $iterm connect $port
}

# Every scan flop on a chain
if {$chained != [count_scan_flops]} {
  error "scan: $chained flops chained out of [count_scan_flops]"
}
