# Genil-CMU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 64000                       # twice the top's own estimate of 32,000

[limits]
ir_drop_pct = 1.4                   # share of 2.4% (3% at 1.25 times the workload's power), with each partition drawing its current where its own run draws it; partition 0.9, reserve 0.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.5
macro_mw.fakeram7_2048x39 = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "port_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "thr_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name = "ring_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "tap_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_events_per_cycle"
min = 32.0

[[goal]]
figure = "bench_depth_to_credit_cycles"
max = 12

[[goal]]
figure = "bench_decision_to_message_cycles"
max = 16

# Outline set by the partitions, spine and channels, measured at RTL freeze: 336.528 x 406.080 um.
[[goal]]
figure = "die_area_um2"
min = 135900
max = 137400
