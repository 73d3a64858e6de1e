# ==========================================================================
# func.sdc : cgra_cluster constraints in functional mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name clk      -period 9.259  [get_ports clk]
create_clock -name ring_clk -period 37.037 [get_ports ring_clk]

set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.28 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==========================================================================
# Variation
# ==========================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode: scan shift is off and the clock gates work as in
# operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==========================================================================
# Electrical
# ==========================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# Every output drives one cell of the top or a port buffer of the
# neighbouring cluster. The longest of these wires in the routed top runs
# 113 um into the band (scan_out[3] of u_cluster1, 22 fF at the slow
# extraction), and the cell at its end adds up to 13 fF (the band link's
# buf_16), so each output is given 40 fF. The top holds its nets to 0.5 ns.
set_load 0.040 [all_outputs]
set_max_transition 0.5 [all_outputs]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Links on side A, forward
set side_a_forward_inputs  [get_ports {a?_in_valid a?_in_data* a?_ev_in_valid a?_ev_in_data}]
set side_a_forward_outputs [get_ports {a?_out_valid a?_out_data* a?_ev_out_valid a?_ev_out_data}]
set_input_delay  {*}$core -max 2.9  $side_a_forward_inputs
set_input_delay  {*}$core -min 0.0  $side_a_forward_inputs
set_output_delay {*}$core -max 4.6  $side_a_forward_outputs
set_output_delay {*}$core -min 0.0  $side_a_forward_outputs

# Links on side A, ready
set side_a_ready_inputs  [get_ports {a?_out_ready a?_ev_out_ready}]
set side_a_ready_outputs [get_ports {a?_in_ready a?_ev_in_ready}]
set_input_delay  {*}$core -max 3.2  $side_a_ready_inputs
set_input_delay  {*}$core -min 0.0  $side_a_ready_inputs
set_output_delay {*}$core -max 4.35 $side_a_ready_outputs
set_output_delay {*}$core -min 0.0  $side_a_ready_outputs

# Links on side B, forward
set side_b_forward_inputs  [get_ports {b?_in_valid b?_in_data* b?_ev_in_valid b?_ev_in_data}]
set side_b_forward_outputs [get_ports {b?_out_valid b?_out_data* b?_ev_out_valid b?_ev_out_data}]
set_input_delay  {*}$core -max 4.9  $side_b_forward_inputs
set_input_delay  {*}$core -min 0.0  $side_b_forward_inputs
set_output_delay {*}$core -max 7.25 $side_b_forward_outputs
set_output_delay {*}$core -min 0.0  $side_b_forward_outputs

# Links on side B, ready
set side_b_ready_inputs  [get_ports {b?_out_ready b?_ev_out_ready}]
set side_b_ready_outputs [get_ports {b?_in_ready b?_ev_in_ready}]
set_input_delay  {*}$core -max 5.15 $side_b_ready_inputs
set_input_delay  {*}$core -min 0.0  $side_b_ready_inputs
set_output_delay {*}$core -max 7.05 $side_b_ready_outputs
set_output_delay {*}$core -min 0.0  $side_b_ready_outputs

# Bank port, configuration bus and events
set bus_inputs  [get_ports {bank_req_credit bank_rsp_* cfg_*}]
set bus_outputs [get_ports {bank_req_valid bank_req_write bank_req_tag* bank_req_addr* bank_req_data* event_*}]
set_input_delay  {*}$core -max 4.0 $bus_inputs
set_input_delay  {*}$core -min 0.0 $bus_inputs
set_output_delay {*}$core -max 7.0 $bus_outputs
set_output_delay {*}$core -min 0.0 $bus_outputs

# Resets, each asserted and released by a register of the top on the clock
# that reads it here, the copies of the other domain's reset included. The
# least delay counts that register and the top's reset tree, which keep a
# release clear of the removal window of the cluster's flops.
set core_resets [get_ports {rst_n ring_rst_core_n}]
set ring_resets [get_ports {ring_rst_n core_rst_ring_n}]
set_input_delay {*}$core -max 4.0  $core_resets
set_input_delay {*}$core -min 0.4  $core_resets
set_input_delay {*}$ring -max 20.0 $ring_resets
set_input_delay {*}$ring -min 0.4  $ring_resets

# Ring node
set ring_inputs  [get_ports ring_node_in_*]
set ring_outputs [get_ports ring_node_out_*]
set_input_delay  {*}$ring -max 20.0 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 30.0 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# Scan chains 0 to 4 on clk and chain 5 on ring_clk. Each leaves through
# a lockup latch open from the falling edge, which keeps the cluster 1.83
# ns after that edge behind an output. An input comes from such a latch
# across a channel, or from the top's re-entry latch in the east margin,
# and leaves the cluster 2.46 ns (2.54 ns on ring_clk) to its first flop.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay  {*}$core -max 6.8 $scan_core_inputs
set_input_delay  {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 2.8 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay  {*}$ring -max 34.5 [get_ports {scan_in[5]}]
set_input_delay  {*}$ring -min 0.0  [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 16.7 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0.0  [get_ports {scan_out[5]}]

# ==========================================================================
# Lanes
# ==========================================================================

# A lane is a plain wire across the cluster, with no register at either
# end. Its delay is bounded so that two lanes in a row still fit the bus
# budgets of the array.
set_max_delay 1.5 -from [get_ports lane_*_in*] -to [get_ports lane_*_out*]

# ==========================================================================
# Static inputs
# ==========================================================================

# cluster_id is tied to a constant in the top and feeds both clock domains.
# It is bounded to one core period, and hold has no meaning for it.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports cluster_id*]
set_false_path -hold -from [get_ports cluster_id*]

# ==========================================================================
# Clock crossings
# ==========================================================================

# clk and ring_clk are asynchronous. Every path between them ends in a
# synchronizer or in held data that a synchronized handshake qualifies, so
# it is bounded to one core period and has no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
