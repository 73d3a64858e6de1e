# ==========================================================================
# inola_cgra.toml : sign-off of the array top
# ==========================================================================

include = ["signoff/inola_cgra.limits.toml", "signoff/inola_cgra.common.toml"]
design  = "designs/inola_cgra.json"

[files]
synth = "build/inola_cgra/1_synth.v"
def   = "build/inola_cgra/6_final.def"
gds   = "build/inola_cgra/6_final.gds"

# The cluster, as its flow builds it
[[macro]]
name = "cgra_cluster"
lef  = "build/cgra_cluster/abstract/cgra_cluster.lef"
gds  = "build/cgra_cluster/6_final.gds"
lib  = { ss_100C_1v60 = "build/cgra_cluster/abstract/cgra_cluster_ss_100C_1v60.lib", tt_025C_1v80 = "build/cgra_cluster/abstract/cgra_cluster_tt_025C_1v80.lib", ff_n40C_1v95 = "build/cgra_cluster/abstract/cgra_cluster_ff_n40C_1v95.lib" }

# ==========================================================================
# Goals of the project
# ==========================================================================

# Power of the workload at tt, at most 160.0 mW: the goal of the revision
# for power (architecture plan, section 10.4), against 195.5 mW at
# release 1.3. The locked limits hold the others.
[[goal]]
figure = "power_mw"
max = 160.0
