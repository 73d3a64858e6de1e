# cgra_cluster: the hardened partition, placed four times in the array.
# Port budgets of the partition are set by the project (not locked).
kind = "block"
kit = "sky130hd"
cells = 46000                      # twice the estimate of 23,000 cells a partition

[limits]
ir_drop_pct = 1.0                  # 1% of the 3% static drop allowed per rail; the top holds the other 2%

[routing]
top_layer = "met4"                 # partitions use met1 to met4; met5 above them is the top's
top_supply_layer = "met4"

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
