# ==========================================================================
# shift.sdc : inola_cgra constraints in scan shift mode
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================

# The tester drives both clock pins at 25 MHz.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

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

# Shift mode: every flop takes its scan input, every clock gate is held
# open, and both resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains 0 to 4 and 6 shift on clk, chains 5 and 7 on ring_clk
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

# Functional ports keep their functional budgets, which 40 ns meets easily.
set stream_inputs  [get_ports {stream_in_valid stream_in_data* stream_out_ready}]
set stream_outputs [get_ports {stream_in_ready stream_out_valid stream_out_data*}]
set_input_delay  {*}$core -max 3.7 $stream_inputs
set_input_delay  {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max 3.7 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

set dma_inputs  [get_ports {dma_req_valid dma_req_write dma_req_addr* dma_req_wdata* dma_rsp_ready}]
set dma_outputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata*}]
set_input_delay  {*}$core -max 4.6 $dma_inputs
set_input_delay  {*}$core -min 0.0 $dma_inputs
set_output_delay {*}$core -max 4.6 $dma_outputs
set_output_delay {*}$core -min 0.0 $dma_outputs

set ring_inputs  [get_ports {ring_in_data* ring_in_frame ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_frame ring_out_valid}]
set_input_delay  {*}$ring -max 14.8 $ring_inputs
set_input_delay  {*}$ring -min 0.0  $ring_inputs
set_output_delay {*}$ring -max 14.8 $ring_outputs
set_output_delay {*}$ring -min 0.0  $ring_outputs

# ==========================================================================
# Asynchronous inputs
# ==========================================================================

# With test_mode high both resets reach every reset pin straight from their
# ports. They are bounded to one core period, and hold has no meaning for them.
# The bound ends at registers, the clusters' included: the antenna diodes on
# the long reset nets are no endpoints of it.
set_max_delay 9.259 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ==========================================================================
# Clock crossings
# ==========================================================================

# The two clock pins are driven apart in shift too. Functional paths between
# them keep the bound of functional mode and have no hold check.
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 9.259 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
