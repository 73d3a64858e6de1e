# ==========================================================================
# inola_cgra.common.toml : sign-off settings of the top
# ==========================================================================

# ==========================================================================
# Benches
# ==========================================================================

# Pulses of test_mode between the own-register words and their release, and
# while the FIR runs, beside the bench of the design description
[[extra_bench]]
top      = "inola_cgra_test_mode_tb"
files    = ["tb/inola_cgra_test_mode_tb.sv"]
plusargs = ["+pulse=after", "+pulse=after +cycles=6", "+pulse=sweep", "+pulse=running"]

# The accumulator's keep bit across releases, written from the
# specification (sections 2.3 and 2.9); every result is compared with the
# reference model
[[extra_bench]]
top      = "inola_cgra_keep_tb"
files    = ["tb/inola_cgra_keep_tb.sv"]
plusargs = ["+test=integration", "+test=between", "+test=edge_keep0", "+test=edge_keep1", "+test=stage1_keep0", "+test=stage1_keep1", "+test=first_release", "+test=core_reset", "+test=bypass", "+test=held_release", "+test=test_mode"]

# Configurations of own-register values in a row, after contexts released
# at once, across a new START and behind a waiting slot, against the model
[[extra_bench]]
top      = "inola_cgra_manager_tb"
files    = ["tb/inola_cgra_manager_tb.sv"]
plusargs = ["+test=own_twice", "+test=after_release", "+test=three_own", "+test=restart", "+test=active_waits", "+test=slot_waits"]

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/inola_cgra/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/inola_cgra/shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

# The run-time copy of the SRAM's LEF states an antenna gate area on every
# input pin, which the kit's view lacks, so that the antenna check counts
# the SRAM's gates as the flow's repair does.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/inola_cgra/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_sram_*/addr0", "u_sram_*/wmask0"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets at the slow corner; the SDC holds them to 0.5 ns"

# ==========================================================================
# Port budgets beyond the specification's
# ==========================================================================

# Functional ports keep their budgets in shift
[[timing.port]]
name      = ["stream_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

[[timing.port]]
name      = ["dma_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 30

[[timing.port]]
name      = ["ring_in_*"]
modes     = ["shift"]
input_ns  = [0.0, 14.8]
driver    = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 14.8]
load_ff   = 15

# Scan ports in functional mode carry no data and have false paths
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# Clocks, resets and test controls
[[timing.port]]
name      = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver    = "sky130_fd_sc_hd__buf_4"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode takes both resets straight from their pins past the synchronizers; the tester holds them during shift"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ring_rst_n"]
reason = "each reset pin is sampled as data by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from   = ["u_reset.core_third", "u_reset.ring_third"]
modes  = ["func"]
reason = "each domain's reset, from its third stage, clears a two-stage synchronizer of the other domain, whose output two more stages of that domain sample before any ring node or handshake reads it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_node_*.request", "u_node_*.u_handshake.acknowledge_reg"]
reason = "request and acknowledge of each ring node's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_node_*.held_data", "u_node_*.held_address", "u_node_*.held_snap"]
reason = "held data of a ring write, stable while the request is high; the core side takes it only on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_node_*.u_handshake.snapshot_reg"]
reason = "snapshot words change only at a snapshot, and a ring read of them waits until STATUS.busy has cleared on the synchronized acknowledge, as the interface requires"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
reason = "scan inputs carry no data in functional mode, where the false paths free them from their clocks"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[6]", "scan_in[7]", "scan_out[6]", "scan_out[7]"]
stage  = "layout"
reason = "the top's own flops are swapped in after the floorplan and stitched after placement into chains 6 and 7, between ports of their own; chains 0 to 5 pass the clusters by wires of the RTL"

[[allow]]
what   = "latch"
names  = ["scan_cross*u_lockup*"]
reason = "re-entry lockup latches of the RTL, open while clk is low, where the clk chains come back into u_cluster3 in the east margin after the band, so that its first flop samples half a cycle later"

# ==========================================================================
# Power
# ==========================================================================

# The chip's grid joins the top's met5 straps where they end on the two
# short edges: one point at each end of every strap.
[power]
sources.VPWR = [
  ["met5", 1.0, 16.32], ["met5", 4780.58, 16.32],
  ["met5", 1.0, 43.52], ["met5", 4780.58, 43.52],
  ["met5", 1.0, 70.72], ["met5", 4780.58, 70.72],
  ["met5", 1.0, 97.92], ["met5", 4780.58, 97.92],
  ["met5", 1.0, 125.12], ["met5", 4780.58, 125.12],
  ["met5", 1.0, 152.32], ["met5", 4780.58, 152.32],
  ["met5", 1.0, 179.52], ["met5", 4780.58, 179.52],
  ["met5", 1.0, 206.72], ["met5", 4780.58, 206.72],
  ["met5", 1.0, 233.92], ["met5", 4780.58, 233.92],
  ["met5", 1.0, 261.12], ["met5", 4780.58, 261.12],
  ["met5", 1.0, 288.32], ["met5", 4780.58, 288.32],
  ["met5", 1.0, 315.52], ["met5", 4780.58, 315.52],
  ["met5", 1.0, 342.72], ["met5", 4780.58, 342.72],
  ["met5", 1.0, 369.92], ["met5", 4780.58, 369.92],
  ["met5", 1.0, 397.12], ["met5", 4780.58, 397.12],
  ["met5", 1.0, 424.32], ["met5", 4780.58, 424.32],
  ["met5", 1.0, 451.52], ["met5", 4780.58, 451.52],
  ["met5", 1.0, 478.72], ["met5", 4780.58, 478.72],
  ["met5", 1.0, 505.92], ["met5", 4780.58, 505.92],
  ["met5", 1.0, 533.12], ["met5", 4780.58, 533.12],
  ["met5", 1.0, 560.32], ["met5", 4780.58, 560.32],
  ["met5", 1.0, 587.52], ["met5", 4780.58, 587.52],
  ["met5", 1.0, 614.72], ["met5", 4780.58, 614.72],
  ["met5", 1.0, 641.92], ["met5", 4780.58, 641.92],
  ["met5", 1.0, 669.12], ["met5", 4780.58, 669.12],
  ["met5", 1.0, 696.32], ["met5", 4780.58, 696.32],
  ["met5", 1.0, 723.52], ["met5", 4780.58, 723.52],
  ["met5", 1.0, 750.72], ["met5", 4780.58, 750.72],
  ["met5", 1.0, 777.92], ["met5", 4780.58, 777.92],
  ["met5", 1.0, 805.12], ["met5", 4780.58, 805.12],
  ["met5", 1.0, 832.32], ["met5", 4780.58, 832.32],
  ["met5", 1.0, 859.52], ["met5", 4780.58, 859.52],
  ["met5", 1.0, 886.72], ["met5", 4780.58, 886.72],
  ["met5", 1.0, 913.92], ["met5", 4780.58, 913.92],
  ["met5", 1.0, 941.12], ["met5", 4780.58, 941.12],
  ["met5", 1.0, 968.32], ["met5", 4780.58, 968.32],
  ["met5", 1.0, 995.52], ["met5", 4780.58, 995.52],
  ["met5", 1.0, 1022.72], ["met5", 4780.58, 1022.72],
  ["met5", 1.0, 1049.92], ["met5", 4780.58, 1049.92],
  ["met5", 1.0, 1077.12], ["met5", 4780.58, 1077.12],
  ["met5", 1.0, 1104.32], ["met5", 4780.58, 1104.32],
  ["met5", 1.0, 1131.52], ["met5", 4780.58, 1131.52],
  ["met5", 1.0, 1158.72], ["met5", 4780.58, 1158.72],
  ["met5", 1.0, 1185.92], ["met5", 4780.58, 1185.92]
]
sources.VGND = [
  ["met5", 1.0, 29.92], ["met5", 4780.58, 29.92],
  ["met5", 1.0, 57.12], ["met5", 4780.58, 57.12],
  ["met5", 1.0, 84.32], ["met5", 4780.58, 84.32],
  ["met5", 1.0, 111.52], ["met5", 4780.58, 111.52],
  ["met5", 1.0, 138.72], ["met5", 4780.58, 138.72],
  ["met5", 1.0, 165.92], ["met5", 4780.58, 165.92],
  ["met5", 1.0, 193.12], ["met5", 4780.58, 193.12],
  ["met5", 1.0, 220.32], ["met5", 4780.58, 220.32],
  ["met5", 1.0, 247.52], ["met5", 4780.58, 247.52],
  ["met5", 1.0, 274.72], ["met5", 4780.58, 274.72],
  ["met5", 1.0, 301.92], ["met5", 4780.58, 301.92],
  ["met5", 1.0, 329.12], ["met5", 4780.58, 329.12],
  ["met5", 1.0, 356.32], ["met5", 4780.58, 356.32],
  ["met5", 1.0, 383.52], ["met5", 4780.58, 383.52],
  ["met5", 1.0, 410.72], ["met5", 4780.58, 410.72],
  ["met5", 1.0, 437.92], ["met5", 4780.58, 437.92],
  ["met5", 1.0, 465.12], ["met5", 4780.58, 465.12],
  ["met5", 1.0, 492.32], ["met5", 4780.58, 492.32],
  ["met5", 1.0, 519.52], ["met5", 4780.58, 519.52],
  ["met5", 1.0, 546.72], ["met5", 4780.58, 546.72],
  ["met5", 1.0, 573.92], ["met5", 4780.58, 573.92],
  ["met5", 1.0, 601.12], ["met5", 4780.58, 601.12],
  ["met5", 1.0, 628.32], ["met5", 4780.58, 628.32],
  ["met5", 1.0, 655.52], ["met5", 4780.58, 655.52],
  ["met5", 1.0, 682.72], ["met5", 4780.58, 682.72],
  ["met5", 1.0, 709.92], ["met5", 4780.58, 709.92],
  ["met5", 1.0, 737.12], ["met5", 4780.58, 737.12],
  ["met5", 1.0, 764.32], ["met5", 4780.58, 764.32],
  ["met5", 1.0, 791.52], ["met5", 4780.58, 791.52],
  ["met5", 1.0, 818.72], ["met5", 4780.58, 818.72],
  ["met5", 1.0, 845.92], ["met5", 4780.58, 845.92],
  ["met5", 1.0, 873.12], ["met5", 4780.58, 873.12],
  ["met5", 1.0, 900.32], ["met5", 4780.58, 900.32],
  ["met5", 1.0, 927.52], ["met5", 4780.58, 927.52],
  ["met5", 1.0, 954.72], ["met5", 4780.58, 954.72],
  ["met5", 1.0, 981.92], ["met5", 4780.58, 981.92],
  ["met5", 1.0, 1009.12], ["met5", 4780.58, 1009.12],
  ["met5", 1.0, 1036.32], ["met5", 4780.58, 1036.32],
  ["met5", 1.0, 1063.52], ["met5", 4780.58, 1063.52],
  ["met5", 1.0, 1090.72], ["met5", 4780.58, 1090.72],
  ["met5", 1.0, 1117.92], ["met5", 4780.58, 1117.92],
  ["met5", 1.0, 1145.12], ["met5", 4780.58, 1145.12],
  ["met5", 1.0, 1172.32], ["met5", 4780.58, 1172.32]
]
