# inola_cgra: the array top, with four cgra_cluster partitions and ten SRAMs.
kind = "block"
kit = "sky130hd"
cells = 40000                      # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 2% of the 3% static drop allowed per rail; each partition holds 1%

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each SRAM at full activity

[timing]
max_delay_ns = 9.259               # ring-to-core crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.259                  # 108 MHz at ss_100C_1v60
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 37.037                 # 27 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock pin
uncertainty_ns = [0.05, 0.28]

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 4.6]              # the host's DMA registers sit deep in its subsystem
output_ns = [0.0, 4.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 14.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 14.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# Throughput of the sustained workload: one MAC per PE per cycle at four PEs per
# partition (16 PEs), which carries the 16-tap FIR at one sample per cycle
[[goal]]
figure = "bench_macs_per_cycle"
min = 16

[[goal]]
figure = "bench_macs_per_pe_cycle"
min = 1.0

# Fixed latencies without contention, in core cycles
[[goal]]
figure = "bench_bank_read_latency_cycles"
max = 9

[[goal]]
figure = "bench_release_latency_cycles"
max = 3

[[goal]]
figure = "bench_release_skew_cycles"
max = 0

[[goal]]
figure = "bench_neighbor_latency_cycles"
max = 1

# Outline, SRAMs included, under 6 mm2 (fixed at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 6000000
