# ==========================================================================
# scan_swap.tcl : inola_cgra flops replaced by scan flops
# ==========================================================================

set scan_flop_count [swap_scan_flops $tie_cell]
global_connect
