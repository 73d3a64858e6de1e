# ==========================================================================
# scan_swap.tcl : cgra_cluster flops replaced by scan flops
# ==========================================================================

set scan_flop_count [swap_scan_flops $tie_cell]
global_connect
