# ==========================================================================
# cgra_cluster.toml : sign-off of the cluster partition
# ==========================================================================

include = ["signoff/cgra_cluster.limits.toml", "signoff/cgra_cluster.common.toml"]
design  = "designs/cgra_cluster.json"

[files]
synth = "build/cgra_cluster/1_synth.v"
def   = "build/cgra_cluster/6_final.def"
gds   = "build/cgra_cluster/6_final.gds"

[[allow]]
what   = "unread_input"
names  = ["bank_rsp_write"]
reason = "a PE knows the kind of each of its own requests, so the response's write flag is carried on the bus but not read"

# ==========================================================================
# Goals of the project
# ==========================================================================

# Power of the workload at tt, at most 17.0 mW: the goal of the revision
# for power (architecture plan, section 10.4), against 20.3 mW at
# release 1.3. The locked limits hold the others.
[[goal]]
figure = "power_mw"
max = 17.0
