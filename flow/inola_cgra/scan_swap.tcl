# ==========================================================================
# scan_swap.tcl : inola_cgra own flops replaced by scan flops
# ==========================================================================

# Stage flops and re-entry latches of the RTL stand on the clusters'
# chains already, so they keep their cells.
set scan_kept {}
foreach pin [list $scan_stage_pin $scan_reentry_pin] {
  foreach register [dict values [registers_driving_bus {*}$pin]] {
    lappend scan_kept [$register getName]
  }
}
puts "scan: [llength $scan_kept] stage flops and latches of the RTL keep their cells"

set scan_flop_count [swap_scan_flops $tie_cell $scan_kept]
global_connect
