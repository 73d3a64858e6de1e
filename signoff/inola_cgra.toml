# ==========================================================================
# inola_cgra.toml : sign-off of the array top
# ==========================================================================

include = "signoff/inola_cgra.limits.toml"
design  = "designs/inola_cgra.json"

[files]
synth = "build/inola_cgra/1_synth.v"
# The placed DEF stands in until the flow writes the routed DEF, which then
# takes its place here.
def   = "build/inola_cgra/3_place.def"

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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "cgra_cluster"
lef  = "build/cgra_cluster/abstract/cgra_cluster.lef"
lib  = { ss_100C_1v60 = "build/cgra_cluster/abstract/cgra_cluster_ss_100C_1v60.lib", tt_025C_1v80 = "build/cgra_cluster/abstract/cgra_cluster_tt_025C_1v80.lib", ff_n40C_1v95 = "build/cgra_cluster/abstract/cgra_cluster_ff_n40C_1v95.lib" }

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

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
