# ==========================================================================
# scan_stitch.tcl : cgra_cluster chains from scan_in to scan_out
# ==========================================================================

set enable_net [port_net $scan_enable_port]

# Chains by clock domain
set chained 0
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 1}]] {
  set indexes [lmap chain $scan_chains {
    if {[lindex $chain 1] ne $clock} continue
    lindex $chain 0
  }]
  set orders [order_chains [scan_units $clock] [llength $indexes] $scan_column_width]
  foreach index $indexes flops $orders {
    stitch_chain scan_chain$index $flops [port_net scan_in\[$index\]] \
      [port_net scan_out\[$index\]] $enable_net [port_net $clock] sky130_fd_sc_hd__dlxtn_1
    incr chained [llength $flops]
  }
}
remove_scan_tie

# Every scan flop on a chain
if {$chained != [count_scan_flops]} {
  error "scan: $chained flops chained out of [count_scan_flops]"
}
