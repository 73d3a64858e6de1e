# ==========================================================================
# func.sdc : inola_cgra constraints in functional mode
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

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ==========================================================================
# Mode
# ==========================================================================

# Functional mode: scan shift is off, and the reset synchronizers and clock
# gates work as in operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==========================================================================
# Electrical
# ==========================================================================

# The SRAM's tables stop at 0.04 ns on its address and mask pins, which no
# cell meets at the slow corner. Those pins are held to this limit instead.
set_max_transition 0.5 [current_design]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.015 [get_ports {stream_in_ready stream_out_valid stream_out_data*}]
set_load 0.030 [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata*}]
set_load 0.015 [get_ports {ring_out_data* ring_out_frame ring_out_valid}]
set_load 0.015 [get_ports scan_out*]

# ==========================================================================
# Port budgets
# ==========================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Stream ports
set stream_inputs  [get_ports {stream_in_valid stream_in_data* stream_out_ready}]
set stream_outputs [get_ports {stream_in_ready stream_out_valid stream_out_data*}]
set_input_delay  {*}$core -max 3.7 $stream_inputs
set_input_delay  {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.7 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# DMA port
set dma_inputs  [get_ports {dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_rsp_ready}]
set dma_outputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata*}]
set_input_delay  {*}$core -max 4.6 $dma_inputs
set_input_delay  {*}$core -min 0.0 $dma_inputs
set_output_delay {*}$core -max 4.6 $dma_outputs
set_output_delay {*}$core -min 0.0 $dma_outputs

# Ring
set ring_inputs  [get_ports {ring_in_data* ring_in_frame ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame ring_out_valid}]
set_input_delay  {*}$ring -max 14.8 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 14.8 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ==========================================================================
# Asynchronous inputs
# ==========================================================================

# Both resets are asserted at any time and enter only their synchronizers
# here. Each is bounded to one core period, and hold has no meaning for it.
# The bound ends at registers: the antenna diodes on the long reset nets are
# no endpoints of it.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ==========================================================================
# Scan ports
# ==========================================================================

# The shift delays stand here too, so that the false paths below have paths
# to act on.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6]}]
set scan_ring_inputs  [get_ports {scan_in[5] scan_in[7]}]
set scan_ring_outputs [get_ports {scan_out[5] scan_out[7]}]
set_input_delay  {*}$core -max 10.0 $scan_core_inputs
set_input_delay  {*}$core -min 0.0  $scan_core_inputs
set_output_delay {*}$core -max 10.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0  $scan_core_outputs
set_input_delay  {*}$ring -max 10.0 $scan_ring_inputs
set_input_delay  {*}$ring -min 0.0  $scan_ring_inputs
set_output_delay {*}$ring -max 10.0 $scan_ring_outputs
set_output_delay {*}$ring -min 0.0  $scan_ring_outputs

# While scan_en is low the first flop of each chain ignores scan_in and
# nothing reads scan_out, so neither carries functional data.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# ==========================================================================
# Clock crossings
# ==========================================================================

# clk and ring_clk are asynchronous. Every path between them ends in a
# synchronizer or in held data that a synchronized handshake qualifies, so
# it is bounded to one core period and has no hold check. A reset reaches
# the other domain only at the clear of such a synchronizer, whose output
# two more stages sample before a ring node or handshake reads it.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
