# ==========================================================================
# cgra_cluster_eco.toml : sign-off of the cluster after the ECO of
# release 1.5 (context bit 27, keep)
# ==========================================================================

# The limits and the settings are those of the frozen cluster; the design
# description lists the patched RTL and model under build/eco.
include = ["signoff/cgra_cluster.limits.toml", "signoff/cgra_cluster.common.toml"]
design  = "designs/cgra_cluster_eco.json"

[files]
synth = "build/cgra_cluster_eco/1_synth.v"
def   = "build/cgra_cluster_eco/6_final.def"
gds   = "build/cgra_cluster_eco/6_final.gds"

# Bit 27 of the configuration bus is read from this release on.
[[allow]]
what   = "unread_input"
names  = ["bank_rsp_write"]
reason = "a PE knows the kind of each of its own requests, so the response's write flag is carried on the bus but not read"

# ==========================================================================
# What the ECO keeps
# ==========================================================================

# The start is the frozen cluster's final layout, as make builds it from
# the frozen sources. The ECO adds cells and reroutes the nets that it
# touches; it moves, removes and resizes no cell of the start.
[frozen]
start  = "build/cgra_cluster/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*word[27]*", "u_control.input_data[27]*"]
reason = "the 33 new flops of bit 27, 32 slot flops and the configuration input register's bit, are new sinks of the clock gates that clock their bit 26 siblings"

# ==========================================================================
# Goals of the ECO
# ==========================================================================

# Power of the workload at tt, at most 17.0 mW, as for the frozen cluster
[[goal]]
figure = "power_mw"
max = 17.0

# No cell of the start moves, leaves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most the predicted new cells and the bound on repair cells of the run
# record of the prediction: 69 cells, 8 buffers, 8 hold cells and 24
# diodes
[[goal]]
figure = "cells_added"
max = 109
