# ==========================================================================
# cgra_cluster.common.toml : sign-off settings of the cluster
# ==========================================================================

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cgra_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgra_cluster/shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# ==========================================================================
# Port budgets
# ==========================================================================

# Links, forward (valid, data, event valid and event data). The band link
# from side B to side B gets 7.25 + 4.9 - 9.259 + 0.28 = 3.17 ns, a
# channel from side B to side A 7.25 + 2.9 - 9.259 + 0.28 = 1.17 ns, and
# one from side A to side B 4.6 + 4.9 - 9.259 + 0.28 = 0.52 ns. The side-A
# input also serves the top's stream-in pin register.
[[timing.port]]
name      = ["a*_in_valid", "a*_in_data"]
input_ns  = [0.0, 2.9]

[[timing.port]]
name      = ["a*_out_valid", "a*_out_data"]
output_ns = [0.0, 4.6]

[[timing.port]]
name      = ["b*_in_valid", "b*_in_data"]
input_ns  = [0.0, 4.9]

[[timing.port]]
name      = ["b*_out_valid", "b*_out_data"]
output_ns = [0.0, 7.25]

# Links, ready. The ready inputs on side B keep the most, for the 13 gates
# from a segment's pop to the held ready registers; the ready outputs leave
# a register through one gate. The band gets 7.05 + 5.15 - 9.259 + 0.28 =
# 3.22 ns, a channel 4.35 + 5.15 - 9.259 + 0.28 = 0.52 ns one way and
# 7.05 + 3.2 - 9.259 + 0.28 = 1.27 ns the other, where the side-A input
# also serves the top's stream-out pin register.
[[timing.port]]
name      = ["a*_out_ready"]
input_ns  = [0.0, 3.2]

[[timing.port]]
name      = ["a*_in_ready"]
output_ns = [0.0, 4.35]

[[timing.port]]
name      = ["b*_out_ready"]
input_ns  = [0.0, 5.15]

[[timing.port]]
name      = ["b*_in_ready"]
output_ns = [0.0, 7.05]

# Bank port, configuration bus and events
[[timing.port]]
name      = ["bank_req_credit", "bank_rsp_*", "cfg_*"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["bank_req_valid", "bank_req_write", "bank_req_tag", "bank_req_addr", "bank_req_data", "event_*"]
output_ns = [0.0, 7.0]

# Resets
[[timing.port]]
name      = ["rst_n", "ring_rst_core_n"]
input_ns  = [0.4, 4.0]

[[timing.port]]
name      = ["ring_rst_n", "core_rst_ring_n"]
input_ns  = [0.4, 20.0]

# Ring node
[[timing.port]]
name      = ["ring_node_in_*"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = ["ring_node_out_*"]
output_ns = [0.0, 30.0]

# Scan chains 0 to 4 on clk and chain 5 on ring_clk. A delay counts from
# the mean clock arrival; where an output of one cluster meets an input of
# another, the top has O + I - T + 0.28 ns for the wire between them.

# The ring chain's exit latch opens at the falling edge, 18.52 ns, and
# keeps 1.82 ns after it, as on clk: 37.037 - 16.7 = 20.34 ns
[[timing.port]]
name      = ["scan_out[5]"]
output_ns = [0.0, 16.7]

# The ring chain crosses the band with no stage flop or latch of the top:
# its wire from the exit latch of u_cluster1 over the band and through two
# lanes, about 5.5 ns, gets 16.7 + 34.5 - 37.037 + 0.28 = 14.44 ns, and
# the cluster keeps 2.54 ns to its first flop
[[timing.port]]
name      = ["scan_in[5]"]
input_ns  = [0.0, 34.5]

# The exit latch opens at the falling edge, 4.63 ns, and keeps 1.83 ns
# after it for the latch and the output buffer: 9.259 - 2.8 = 6.46 ns.
# Behind the pin the top has the channel to the next cluster, or the few
# um to the stage flop at the band's west end and its setup.
[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 2.8]

# An input comes from an exit latch across a 20 um channel (0.62 ns with
# the output budget), or from the re-entry latch in the east margin, which
# passes the stage flop's value after the band and two lanes at about
# 6 ns; the cluster keeps 2.46 ns for its input buffer and first flop
[[timing.port]]
name      = ["scan_in"]
input_ns  = [0.0, 6.8]

# Every port: drivers and loads; 40 fF covers the longest wire that a
# cluster output drives in the top and the cell at its end
[[timing.port]]
name      = ["*"]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 40

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "static"
from   = ["cluster_id"]
reason = "tied to a constant in the top for each cluster"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.u_handshake.acknowledge_reg"]
reason = "request and acknowledge of the ring node's handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_data", "u_ring_node.held_address", "u_ring_node.held_snap"]
reason = "held data of a ring write, stable while the request is high; the core side takes it only on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_ring_node.u_handshake.snapshot_reg"]
reason = "snapshot words change only at a snapshot, and a ring read of them waits until STATUS.busy has cleared on the synchronized acknowledge, as the interface requires"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what   = "latch"
names  = ["scan_chain*_lockup"]
reason = "lockup latches where a scan chain leaves this level, so that the next element samples half a cycle later"
