# Genil-CMU partition: the specification's limits for one hardened partition.
# Port budgets and crossings follow from the top and are set in the level's own configuration.
kind = "block"
kit = "asap7"
cells = 144000                      # twice the estimate of 72,000

[limits]
ir_drop_pct = 0.9                   # share of 2.4% (3% at 1.25 times the workload's power); top 1.4, reserve 0.1

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Outline at 62% utilization, measured at RTL freeze: 114.912 x 198.720 um.
[[goal]]
figure = "die_area_um2"
min = 22700
max = 22950
