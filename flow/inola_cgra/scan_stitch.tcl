# ==========================================================================
# scan_stitch.tcl : inola_cgra chain segments between the clusters
# ==========================================================================

# Each chain leaves u_cluster1 on side B, passes the top's flops of its
# clock from west to east, and enters the return lane of u_cluster2.
set enable_net [port_net $scan_enable_port]

# Flops chained from a start net, the last one driving the end pin itself
# No lockup latch stands at this exit. Behind one, the lanes of u_cluster2
# and u_cluster3 would form a half-cycle path to the first flop of
# u_cluster3, which they do not fit at the slow corner, and their own delay
# keeps the hold margin that a latch would add.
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
