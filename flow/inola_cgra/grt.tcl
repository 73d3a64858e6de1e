# ==========================================================================
# grt.tcl : inola_cgra trial global route and congestion report
# ==========================================================================

set flow_dir [file dirname [file dirname [info script]]]
source $flow_dir/common/setup.tcl
source $flow_dir/inola_cgra/settings.tcl

read_kit
load_stage 3_place

# Routing capacity
# Each layer keeps a share of its tracks for the pin access and local
# wiring that global routing does not see.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping an overflowed result so that it can be judged
# The clock nets, one wire tree of thousands of pins before the clock tree
# is built, are left out; the tree builder routes them later.
set congestion_file [file join $report_dir 4_grt_congestion.rpt]
global_route -allow_congestion -verbose -congestion_report_file $congestion_file \
  -skip_large_fanout_nets $unrouted_fanout

report_stage 4_grt global_routing
save_stage 4_grt
