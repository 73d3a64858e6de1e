# ==========================================================================
# inola_cgra_eco.toml : sign-off of the top assembled with the cluster of
# the ECO of release 1.5 (context bit 27, keep)
# ==========================================================================

# The limits and the settings are those of the frozen top; the design
# description lists the patched RTL and model under build/eco.
include = ["signoff/inola_cgra.limits.toml", "signoff/inola_cgra.common.toml"]
design  = "designs/inola_cgra_eco.json"

# The top's netlist, DEF and database are the frozen ones; its stream is
# merged again with the ECO'd cluster's.
[files]
synth = "build/inola_cgra/1_synth.v"
def   = "build/inola_cgra_eco/6_final.def"
gds   = "build/inola_cgra_eco/6_final.gds"

# The ECO'd cluster, with the verdict of its own sign-off
[[macro]]
name   = "cgra_cluster"
lef    = "build/cgra_cluster_eco/abstract/cgra_cluster.lef"
gds    = "build/cgra_cluster_eco/6_final.gds"
lib    = { ss_100C_1v60 = "build/cgra_cluster_eco/abstract/cgra_cluster_ss_100C_1v60.lib", tt_025C_1v80 = "build/cgra_cluster_eco/abstract/cgra_cluster_tt_025C_1v80.lib", ff_n40C_1v95 = "build/cgra_cluster_eco/abstract/cgra_cluster_ff_n40C_1v95.lib" }
report = "build/signoff/cgra_cluster_eco/report.json"

# ==========================================================================
# Benches
# ==========================================================================

# The keep bench of the ECO, written from the specification (sections 2.3
# and 2.9), beside the locked bench of the design description and the
# test_mode pulse bench; every result is compared with the patched model.
[[extra_bench]]
top      = "inola_cgra_keep_tb"
files    = ["eco/tb/inola_cgra_keep_tb.sv"]
plusargs = ["+test=integration", "+test=between", "+test=edge_keep0", "+test=edge_keep1", "+test=stage1_keep0", "+test=stage1_keep1", "+test=first_release", "+test=core_reset", "+test=bypass", "+test=held_release", "+test=test_mode"]

# ==========================================================================
# What the ECO keeps
# ==========================================================================

# Bit 27 reaches the cluster pins in the frozen top, so the ECO changes no
# cell, connection, port or clock tree cell of it. The top's DEF is a byte
# copy of the frozen one, which the check refuses as its own start, so the
# start is the frozen top's final netlist; the placement, pins and outline
# are those of the frozen DEF, which the assembly copies unchanged.
[frozen]
start  = "build/inola_cgra/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top keeps its netlist and layout; only the cluster inside it is changed"

# ==========================================================================
# Goals of the ECO
# ==========================================================================

# Power of the workload at tt, at most 160.0 mW, as for the frozen top
[[goal]]
figure = "power_mw"
max = 160.0

# No cell of the top is added, removed or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
