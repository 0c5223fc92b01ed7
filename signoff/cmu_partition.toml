include = "signoff/cmu_partition.limits.toml"
design = "designs/cmu_partition.json"
# The workload counts toggles on the final netlists of all four copies, which runs more than 50
# times slower than the plain gate-level bench, and passed the 40-minute time-out at the first
# whole run. Every time-out is therefore four times the default.
patience = 4

[files]
synth = "build/flow/cmu_partition/synth.v"
def = "build/flow/cmu_partition/final.def"
gds = "build/flow/cmu_partition/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cmu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmu_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cmu_partition_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cmu_partition_mbist.sdc"]

# PORT BUDGETS
# Derived from the top budgets and the spine's wire delay in the partition constraints.
[[timing.port]]
name = "port_*"
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.31]
output_ns = [0.0, 4.31]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "sum_*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "glb_level"
input_ns = [0.0, 0.28]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.28]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

# The partition is tested where it stands in the top's bench, which also needs the top's memories.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["reg_req_wdata[24]", "reg_req_wdata[25]", "reg_req_wdata[26]", "reg_req_wdata[27]", "reg_req_wdata[28]", "reg_req_wdata[29]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "the register bus is 32 bits wide, and no partition register holds bits above 23"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer or asynchronous reset, so test mode changes nothing inside it; the port keeps the partition's test pins alike at every copy"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "each chain ends in a lockup latch that opens on the falling edge, ahead of its scan_out"

[power]
# The heavier of the two workloads that the specification names is all 43 memories under BIST:
# the partition drew 119.8 mW in the BIST run against 105.5 mW under sustained traffic. The
# window is the BIST run itself, from the start's Update-DR to done.
mode = "mbist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
