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
# The heavier of the two workloads is all 43 memories under BIST, over the cycles in which every
# engine runs: 119.0 mW in the partition and 31.5 mW in the top's own cells, against 113.9 mW and
# 32.8 mW under sustained traffic over its 10,000-cycle all-port phase (power runs of commit
# a75c512 on the layouts of commit 4520da9).
mode = "mbist"
workload = "test=bist"
from_ns = "bist_all_start_ns"
to_ns = "bist_all_end_ns"
# Written by 'make partition-sources' (flow/landings.py) from build/flow/genil_cmu/final.def:
# the partition is fed where the top's M7 straps land on its M6 supply pins, which is the
# same set of places on every copy, mirrored or not.
sources.VDD = [
  ["M6", 1.566, 6.352], ["M6", 4.266, 6.352], ["M6", 6.966, 6.352], ["M6", 9.666, 6.352],
  ["M6", 12.366, 6.352], ["M6", 15.066, 6.352], ["M6", 17.766, 6.352], ["M6", 20.466, 6.352],
  ["M6", 23.166, 6.352], ["M6", 25.866, 6.352], ["M6", 28.566, 6.352], ["M6", 31.266, 6.352],
  ["M6", 33.966, 6.352], ["M6", 36.666, 6.352], ["M6", 39.366, 6.352], ["M6", 42.066, 6.352],
  ["M6", 44.766, 6.352], ["M6", 47.466, 6.352], ["M6", 50.166, 6.352], ["M6", 52.866, 6.352],
  ["M6", 55.566, 6.352], ["M6", 58.266, 6.352], ["M6", 60.966, 6.352], ["M6", 63.666, 6.352],
  ["M6", 66.366, 6.352], ["M6", 69.066, 6.352], ["M6", 71.766, 6.352], ["M6", 74.466, 6.352],
  ["M6", 77.166, 6.352], ["M6", 79.866, 6.352], ["M6", 82.566, 6.352], ["M6", 85.266, 6.352],
  ["M6", 87.966, 6.352], ["M6", 90.666, 6.352], ["M6", 93.366, 6.352], ["M6", 96.066, 6.352],
  ["M6", 98.766, 6.352], ["M6", 101.466, 6.352], ["M6", 104.166, 6.352], ["M6", 106.866, 6.352],
  ["M6", 109.566, 6.352], ["M6", 112.266, 6.352], ["M6", 114.803, 6.352], ["M6", 1.566, 15.032],
  ["M6", 4.266, 15.032], ["M6", 6.966, 15.032], ["M6", 9.666, 15.032], ["M6", 12.366, 15.032],
  ["M6", 15.066, 15.032], ["M6", 17.766, 15.032], ["M6", 20.466, 15.032], ["M6", 23.166, 15.032],
  ["M6", 25.866, 15.032], ["M6", 28.566, 15.032], ["M6", 31.266, 15.032], ["M6", 33.966, 15.032],
  ["M6", 36.666, 15.032], ["M6", 39.366, 15.032], ["M6", 42.066, 15.032], ["M6", 44.766, 15.032],
  ["M6", 47.466, 15.032], ["M6", 50.166, 15.032], ["M6", 52.866, 15.032], ["M6", 55.566, 15.032],
  ["M6", 58.266, 15.032], ["M6", 60.966, 15.032], ["M6", 63.666, 15.032], ["M6", 66.366, 15.032],
  ["M6", 69.066, 15.032], ["M6", 71.766, 15.032], ["M6", 74.466, 15.032], ["M6", 77.166, 15.032],
  ["M6", 79.866, 15.032], ["M6", 82.566, 15.032], ["M6", 85.266, 15.032], ["M6", 87.966, 15.032],
  ["M6", 90.666, 15.032], ["M6", 93.366, 15.032], ["M6", 96.066, 15.032], ["M6", 98.766, 15.032],
  ["M6", 101.466, 15.032], ["M6", 104.166, 15.032], ["M6", 106.866, 15.032], ["M6", 109.566, 15.032],
  ["M6", 112.266, 15.032], ["M6", 114.803, 15.032], ["M6", 1.566, 26.128], ["M6", 4.266, 26.128],
  ["M6", 6.966, 26.128], ["M6", 9.666, 26.128], ["M6", 12.366, 26.128], ["M6", 15.066, 26.128],
  ["M6", 17.766, 26.128], ["M6", 20.466, 26.128], ["M6", 23.166, 26.128], ["M6", 25.866, 26.128],
  ["M6", 28.566, 26.128], ["M6", 31.266, 26.128], ["M6", 33.966, 26.128], ["M6", 36.666, 26.128],
  ["M6", 39.366, 26.128], ["M6", 42.066, 26.128], ["M6", 44.766, 26.128], ["M6", 47.466, 26.128],
  ["M6", 50.166, 26.128], ["M6", 52.866, 26.128], ["M6", 55.566, 26.128], ["M6", 58.266, 26.128],
  ["M6", 60.966, 26.128], ["M6", 63.666, 26.128], ["M6", 66.366, 26.128], ["M6", 69.066, 26.128],
  ["M6", 71.766, 26.128], ["M6", 74.466, 26.128], ["M6", 77.166, 26.128], ["M6", 79.866, 26.128],
  ["M6", 82.566, 26.128], ["M6", 85.266, 26.128], ["M6", 87.966, 26.128], ["M6", 90.666, 26.128],
  ["M6", 93.366, 26.128], ["M6", 96.066, 26.128], ["M6", 98.766, 26.128], ["M6", 101.466, 26.128],
  ["M6", 104.166, 26.128], ["M6", 106.866, 26.128], ["M6", 109.566, 26.128], ["M6", 112.266, 26.128],
  ["M6", 114.803, 26.128], ["M6", 1.566, 34.808], ["M6", 4.266, 34.808], ["M6", 6.966, 34.808],
  ["M6", 9.666, 34.808], ["M6", 12.366, 34.808], ["M6", 15.066, 34.808], ["M6", 17.766, 34.808],
  ["M6", 20.466, 34.808], ["M6", 23.166, 34.808], ["M6", 25.866, 34.808], ["M6", 28.566, 34.808],
  ["M6", 31.266, 34.808], ["M6", 33.966, 34.808], ["M6", 36.666, 34.808], ["M6", 39.366, 34.808],
  ["M6", 42.066, 34.808], ["M6", 44.766, 34.808], ["M6", 47.466, 34.808], ["M6", 50.166, 34.808],
  ["M6", 52.866, 34.808], ["M6", 55.566, 34.808], ["M6", 58.266, 34.808], ["M6", 60.966, 34.808],
  ["M6", 63.666, 34.808], ["M6", 66.366, 34.808], ["M6", 69.066, 34.808], ["M6", 71.766, 34.808],
  ["M6", 74.466, 34.808], ["M6", 77.166, 34.808], ["M6", 79.866, 34.808], ["M6", 82.566, 34.808],
  ["M6", 85.266, 34.808], ["M6", 87.966, 34.808], ["M6", 90.666, 34.808], ["M6", 93.366, 34.808],
  ["M6", 96.066, 34.808], ["M6", 98.766, 34.808], ["M6", 101.466, 34.808], ["M6", 104.166, 34.808],
  ["M6", 106.866, 34.808], ["M6", 109.566, 34.808], ["M6", 112.266, 34.808], ["M6", 114.803, 34.808],
  ["M6", 1.566, 45.904], ["M6", 4.266, 45.904], ["M6", 6.966, 45.904], ["M6", 9.666, 45.904],
  ["M6", 12.366, 45.904], ["M6", 15.066, 45.904], ["M6", 17.766, 45.904], ["M6", 20.466, 45.904],
  ["M6", 23.166, 45.904], ["M6", 25.866, 45.904], ["M6", 28.566, 45.904], ["M6", 31.266, 45.904],
  ["M6", 33.966, 45.904], ["M6", 36.666, 45.904], ["M6", 39.366, 45.904], ["M6", 42.066, 45.904],
  ["M6", 44.766, 45.904], ["M6", 47.466, 45.904], ["M6", 50.166, 45.904], ["M6", 52.866, 45.904],
  ["M6", 55.566, 45.904], ["M6", 58.266, 45.904], ["M6", 60.966, 45.904], ["M6", 63.666, 45.904],
  ["M6", 66.366, 45.904], ["M6", 69.066, 45.904], ["M6", 71.766, 45.904], ["M6", 74.466, 45.904],
  ["M6", 77.166, 45.904], ["M6", 79.866, 45.904], ["M6", 82.566, 45.904], ["M6", 85.266, 45.904],
  ["M6", 87.966, 45.904], ["M6", 90.666, 45.904], ["M6", 93.366, 45.904], ["M6", 96.066, 45.904],
  ["M6", 98.766, 45.904], ["M6", 101.466, 45.904], ["M6", 104.166, 45.904], ["M6", 106.866, 45.904],
  ["M6", 109.566, 45.904], ["M6", 112.266, 45.904], ["M6", 114.803, 45.904], ["M6", 1.566, 54.584],
  ["M6", 4.266, 54.584], ["M6", 6.966, 54.584], ["M6", 9.666, 54.584], ["M6", 12.366, 54.584],
  ["M6", 15.066, 54.584], ["M6", 17.766, 54.584], ["M6", 20.466, 54.584], ["M6", 23.166, 54.584],
  ["M6", 25.866, 54.584], ["M6", 28.566, 54.584], ["M6", 31.266, 54.584], ["M6", 33.966, 54.584],
  ["M6", 36.666, 54.584], ["M6", 39.366, 54.584], ["M6", 42.066, 54.584], ["M6", 44.766, 54.584],
  ["M6", 47.466, 54.584], ["M6", 50.166, 54.584], ["M6", 52.866, 54.584], ["M6", 55.566, 54.584],
  ["M6", 58.266, 54.584], ["M6", 60.966, 54.584], ["M6", 63.666, 54.584], ["M6", 66.366, 54.584],
  ["M6", 69.066, 54.584], ["M6", 71.766, 54.584], ["M6", 74.466, 54.584], ["M6", 77.166, 54.584],
  ["M6", 79.866, 54.584], ["M6", 82.566, 54.584], ["M6", 85.266, 54.584], ["M6", 87.966, 54.584],
  ["M6", 90.666, 54.584], ["M6", 93.366, 54.584], ["M6", 96.066, 54.584], ["M6", 98.766, 54.584],
  ["M6", 101.466, 54.584], ["M6", 104.166, 54.584], ["M6", 106.866, 54.584], ["M6", 109.566, 54.584],
  ["M6", 112.266, 54.584], ["M6", 114.803, 54.584], ["M6", 1.566, 65.68], ["M6", 4.266, 65.68],
  ["M6", 6.966, 65.68], ["M6", 9.666, 65.68], ["M6", 12.366, 65.68], ["M6", 15.066, 65.68],
  ["M6", 17.766, 65.68], ["M6", 20.466, 65.68], ["M6", 23.166, 65.68], ["M6", 25.866, 65.68],
  ["M6", 28.566, 65.68], ["M6", 31.266, 65.68], ["M6", 33.966, 65.68], ["M6", 36.666, 65.68],
  ["M6", 39.366, 65.68], ["M6", 42.066, 65.68], ["M6", 44.766, 65.68], ["M6", 47.466, 65.68],
  ["M6", 50.166, 65.68], ["M6", 52.866, 65.68], ["M6", 55.566, 65.68], ["M6", 58.266, 65.68],
  ["M6", 60.966, 65.68], ["M6", 63.666, 65.68], ["M6", 66.366, 65.68], ["M6", 69.066, 65.68],
  ["M6", 71.766, 65.68], ["M6", 74.466, 65.68], ["M6", 77.166, 65.68], ["M6", 79.866, 65.68],
  ["M6", 82.566, 65.68], ["M6", 85.266, 65.68], ["M6", 87.966, 65.68], ["M6", 90.666, 65.68],
  ["M6", 93.366, 65.68], ["M6", 96.066, 65.68], ["M6", 98.766, 65.68], ["M6", 101.466, 65.68],
  ["M6", 104.166, 65.68], ["M6", 106.866, 65.68], ["M6", 109.566, 65.68], ["M6", 112.266, 65.68],
  ["M6", 114.803, 65.68], ["M6", 1.566, 74.36], ["M6", 4.266, 74.36], ["M6", 6.966, 74.36],
  ["M6", 9.666, 74.36], ["M6", 12.366, 74.36], ["M6", 15.066, 74.36], ["M6", 17.766, 74.36],
  ["M6", 20.466, 74.36], ["M6", 23.166, 74.36], ["M6", 25.866, 74.36], ["M6", 28.566, 74.36],
  ["M6", 31.266, 74.36], ["M6", 33.966, 74.36], ["M6", 36.666, 74.36], ["M6", 39.366, 74.36],
  ["M6", 42.066, 74.36], ["M6", 44.766, 74.36], ["M6", 47.466, 74.36], ["M6", 50.166, 74.36],
  ["M6", 52.866, 74.36], ["M6", 55.566, 74.36], ["M6", 58.266, 74.36], ["M6", 60.966, 74.36],
  ["M6", 63.666, 74.36], ["M6", 66.366, 74.36], ["M6", 69.066, 74.36], ["M6", 71.766, 74.36],
  ["M6", 74.466, 74.36], ["M6", 77.166, 74.36], ["M6", 79.866, 74.36], ["M6", 82.566, 74.36],
  ["M6", 85.266, 74.36], ["M6", 87.966, 74.36], ["M6", 90.666, 74.36], ["M6", 93.366, 74.36],
  ["M6", 96.066, 74.36], ["M6", 98.766, 74.36], ["M6", 101.466, 74.36], ["M6", 104.166, 74.36],
  ["M6", 106.866, 74.36], ["M6", 109.566, 74.36], ["M6", 112.266, 74.36], ["M6", 114.803, 74.36],
  ["M6", 1.566, 85.456], ["M6", 4.266, 85.456], ["M6", 6.966, 85.456], ["M6", 9.666, 85.456],
  ["M6", 12.366, 85.456], ["M6", 15.066, 85.456], ["M6", 17.766, 85.456], ["M6", 20.466, 85.456],
  ["M6", 23.166, 85.456], ["M6", 25.866, 85.456], ["M6", 28.566, 85.456], ["M6", 31.266, 85.456],
  ["M6", 33.966, 85.456], ["M6", 36.666, 85.456], ["M6", 39.366, 85.456], ["M6", 42.066, 85.456],
  ["M6", 44.766, 85.456], ["M6", 47.466, 85.456], ["M6", 50.166, 85.456], ["M6", 52.866, 85.456],
  ["M6", 55.566, 85.456], ["M6", 58.266, 85.456], ["M6", 60.966, 85.456], ["M6", 63.666, 85.456],
  ["M6", 66.366, 85.456], ["M6", 69.066, 85.456], ["M6", 71.766, 85.456], ["M6", 74.466, 85.456],
  ["M6", 77.166, 85.456], ["M6", 79.866, 85.456], ["M6", 82.566, 85.456], ["M6", 85.266, 85.456],
  ["M6", 87.966, 85.456], ["M6", 90.666, 85.456], ["M6", 93.366, 85.456], ["M6", 96.066, 85.456],
  ["M6", 98.766, 85.456], ["M6", 101.466, 85.456], ["M6", 104.166, 85.456], ["M6", 106.866, 85.456],
  ["M6", 109.566, 85.456], ["M6", 112.266, 85.456], ["M6", 114.803, 85.456], ["M6", 1.566, 94.136],
  ["M6", 4.266, 94.136], ["M6", 6.966, 94.136], ["M6", 9.666, 94.136], ["M6", 12.366, 94.136],
  ["M6", 15.066, 94.136], ["M6", 17.766, 94.136], ["M6", 20.466, 94.136], ["M6", 23.166, 94.136],
  ["M6", 25.866, 94.136], ["M6", 28.566, 94.136], ["M6", 31.266, 94.136], ["M6", 33.966, 94.136],
  ["M6", 36.666, 94.136], ["M6", 39.366, 94.136], ["M6", 42.066, 94.136], ["M6", 44.766, 94.136],
  ["M6", 47.466, 94.136], ["M6", 50.166, 94.136], ["M6", 52.866, 94.136], ["M6", 55.566, 94.136],
  ["M6", 58.266, 94.136], ["M6", 60.966, 94.136], ["M6", 63.666, 94.136], ["M6", 66.366, 94.136],
  ["M6", 69.066, 94.136], ["M6", 71.766, 94.136], ["M6", 74.466, 94.136], ["M6", 77.166, 94.136],
  ["M6", 79.866, 94.136], ["M6", 82.566, 94.136], ["M6", 85.266, 94.136], ["M6", 87.966, 94.136],
  ["M6", 90.666, 94.136], ["M6", 93.366, 94.136], ["M6", 96.066, 94.136], ["M6", 98.766, 94.136],
  ["M6", 101.466, 94.136], ["M6", 104.166, 94.136], ["M6", 106.866, 94.136], ["M6", 109.566, 94.136],
  ["M6", 112.266, 94.136], ["M6", 114.803, 94.136], ["M6", 1.566, 105.232], ["M6", 4.266, 105.232],
  ["M6", 6.966, 105.232], ["M6", 9.666, 105.232], ["M6", 12.366, 105.232], ["M6", 15.066, 105.232],
  ["M6", 17.766, 105.232], ["M6", 20.466, 105.232], ["M6", 23.166, 105.232], ["M6", 25.866, 105.232],
  ["M6", 28.566, 105.232], ["M6", 31.266, 105.232], ["M6", 33.966, 105.232], ["M6", 36.666, 105.232],
  ["M6", 39.366, 105.232], ["M6", 42.066, 105.232], ["M6", 44.766, 105.232], ["M6", 47.466, 105.232],
  ["M6", 50.166, 105.232], ["M6", 52.866, 105.232], ["M6", 55.566, 105.232], ["M6", 58.266, 105.232],
  ["M6", 60.966, 105.232], ["M6", 63.666, 105.232], ["M6", 66.366, 105.232], ["M6", 69.066, 105.232],
  ["M6", 71.766, 105.232], ["M6", 74.466, 105.232], ["M6", 77.166, 105.232], ["M6", 79.866, 105.232],
  ["M6", 82.566, 105.232], ["M6", 85.266, 105.232], ["M6", 87.966, 105.232], ["M6", 90.666, 105.232],
  ["M6", 93.366, 105.232], ["M6", 96.066, 105.232], ["M6", 98.766, 105.232], ["M6", 101.466, 105.232],
  ["M6", 104.166, 105.232], ["M6", 106.866, 105.232], ["M6", 109.566, 105.232], ["M6", 112.266, 105.232],
  ["M6", 114.803, 105.232], ["M6", 1.566, 113.912], ["M6", 4.266, 113.912], ["M6", 6.966, 113.912],
  ["M6", 9.666, 113.912], ["M6", 12.366, 113.912], ["M6", 15.066, 113.912], ["M6", 17.766, 113.912],
  ["M6", 20.466, 113.912], ["M6", 23.166, 113.912], ["M6", 25.866, 113.912], ["M6", 28.566, 113.912],
  ["M6", 31.266, 113.912], ["M6", 33.966, 113.912], ["M6", 36.666, 113.912], ["M6", 39.366, 113.912],
  ["M6", 42.066, 113.912], ["M6", 44.766, 113.912], ["M6", 47.466, 113.912], ["M6", 50.166, 113.912],
  ["M6", 52.866, 113.912], ["M6", 55.566, 113.912], ["M6", 58.266, 113.912], ["M6", 60.966, 113.912],
  ["M6", 63.666, 113.912], ["M6", 66.366, 113.912], ["M6", 69.066, 113.912], ["M6", 71.766, 113.912],
  ["M6", 74.466, 113.912], ["M6", 77.166, 113.912], ["M6", 79.866, 113.912], ["M6", 82.566, 113.912],
  ["M6", 85.266, 113.912], ["M6", 87.966, 113.912], ["M6", 90.666, 113.912], ["M6", 93.366, 113.912],
  ["M6", 96.066, 113.912], ["M6", 98.766, 113.912], ["M6", 101.466, 113.912], ["M6", 104.166, 113.912],
  ["M6", 106.866, 113.912], ["M6", 109.566, 113.912], ["M6", 112.266, 113.912], ["M6", 114.803, 113.912],
  ["M6", 1.566, 125.008], ["M6", 4.266, 125.008], ["M6", 6.966, 125.008], ["M6", 9.666, 125.008],
  ["M6", 12.366, 125.008], ["M6", 15.066, 125.008], ["M6", 17.766, 125.008], ["M6", 20.466, 125.008],
  ["M6", 23.166, 125.008], ["M6", 25.866, 125.008], ["M6", 28.566, 125.008], ["M6", 31.266, 125.008],
  ["M6", 33.966, 125.008], ["M6", 36.666, 125.008], ["M6", 39.366, 125.008], ["M6", 42.066, 125.008],
  ["M6", 44.766, 125.008], ["M6", 47.466, 125.008], ["M6", 50.166, 125.008], ["M6", 52.866, 125.008],
  ["M6", 55.566, 125.008], ["M6", 58.266, 125.008], ["M6", 60.966, 125.008], ["M6", 63.666, 125.008],
  ["M6", 66.366, 125.008], ["M6", 69.066, 125.008], ["M6", 71.766, 125.008], ["M6", 74.466, 125.008],
  ["M6", 77.166, 125.008], ["M6", 79.866, 125.008], ["M6", 82.566, 125.008], ["M6", 85.266, 125.008],
  ["M6", 87.966, 125.008], ["M6", 90.666, 125.008], ["M6", 93.366, 125.008], ["M6", 96.066, 125.008],
  ["M6", 98.766, 125.008], ["M6", 101.466, 125.008], ["M6", 104.166, 125.008], ["M6", 106.866, 125.008],
  ["M6", 109.566, 125.008], ["M6", 112.266, 125.008], ["M6", 114.803, 125.008], ["M6", 1.566, 133.688],
  ["M6", 4.266, 133.688], ["M6", 6.966, 133.688], ["M6", 9.666, 133.688], ["M6", 12.366, 133.688],
  ["M6", 15.066, 133.688], ["M6", 17.766, 133.688], ["M6", 20.466, 133.688], ["M6", 23.166, 133.688],
  ["M6", 25.866, 133.688], ["M6", 28.566, 133.688], ["M6", 31.266, 133.688], ["M6", 33.966, 133.688],
  ["M6", 36.666, 133.688], ["M6", 39.366, 133.688], ["M6", 42.066, 133.688], ["M6", 44.766, 133.688],
  ["M6", 47.466, 133.688], ["M6", 50.166, 133.688], ["M6", 52.866, 133.688], ["M6", 55.566, 133.688],
  ["M6", 58.266, 133.688], ["M6", 60.966, 133.688], ["M6", 63.666, 133.688], ["M6", 66.366, 133.688],
  ["M6", 69.066, 133.688], ["M6", 71.766, 133.688], ["M6", 74.466, 133.688], ["M6", 77.166, 133.688],
  ["M6", 79.866, 133.688], ["M6", 82.566, 133.688], ["M6", 85.266, 133.688], ["M6", 87.966, 133.688],
  ["M6", 90.666, 133.688], ["M6", 93.366, 133.688], ["M6", 96.066, 133.688], ["M6", 98.766, 133.688],
  ["M6", 101.466, 133.688], ["M6", 104.166, 133.688], ["M6", 106.866, 133.688], ["M6", 109.566, 133.688],
  ["M6", 112.266, 133.688], ["M6", 114.803, 133.688], ["M6", 1.566, 144.784], ["M6", 4.266, 144.784],
  ["M6", 6.966, 144.784], ["M6", 9.666, 144.784], ["M6", 12.366, 144.784], ["M6", 15.066, 144.784],
  ["M6", 17.766, 144.784], ["M6", 20.466, 144.784], ["M6", 23.166, 144.784], ["M6", 25.866, 144.784],
  ["M6", 28.566, 144.784], ["M6", 31.266, 144.784], ["M6", 33.966, 144.784], ["M6", 36.666, 144.784],
  ["M6", 39.366, 144.784], ["M6", 42.066, 144.784], ["M6", 44.766, 144.784], ["M6", 47.466, 144.784],
  ["M6", 50.166, 144.784], ["M6", 52.866, 144.784], ["M6", 55.566, 144.784], ["M6", 58.266, 144.784],
  ["M6", 60.966, 144.784], ["M6", 63.666, 144.784], ["M6", 66.366, 144.784], ["M6", 69.066, 144.784],
  ["M6", 71.766, 144.784], ["M6", 74.466, 144.784], ["M6", 77.166, 144.784], ["M6", 79.866, 144.784],
  ["M6", 82.566, 144.784], ["M6", 85.266, 144.784], ["M6", 87.966, 144.784], ["M6", 90.666, 144.784],
  ["M6", 93.366, 144.784], ["M6", 96.066, 144.784], ["M6", 98.766, 144.784], ["M6", 101.466, 144.784],
  ["M6", 104.166, 144.784], ["M6", 106.866, 144.784], ["M6", 109.566, 144.784], ["M6", 112.266, 144.784],
  ["M6", 114.803, 144.784], ["M6", 1.566, 153.464], ["M6", 4.266, 153.464], ["M6", 6.966, 153.464],
  ["M6", 9.666, 153.464], ["M6", 12.366, 153.464], ["M6", 15.066, 153.464], ["M6", 17.766, 153.464],
  ["M6", 20.466, 153.464], ["M6", 23.166, 153.464], ["M6", 25.866, 153.464], ["M6", 28.566, 153.464],
  ["M6", 31.266, 153.464], ["M6", 33.966, 153.464], ["M6", 36.666, 153.464], ["M6", 39.366, 153.464],
  ["M6", 42.066, 153.464], ["M6", 44.766, 153.464], ["M6", 47.466, 153.464], ["M6", 50.166, 153.464],
  ["M6", 52.866, 153.464], ["M6", 55.566, 153.464], ["M6", 58.266, 153.464], ["M6", 60.966, 153.464],
  ["M6", 63.666, 153.464], ["M6", 66.366, 153.464], ["M6", 69.066, 153.464], ["M6", 71.766, 153.464],
  ["M6", 74.466, 153.464], ["M6", 77.166, 153.464], ["M6", 79.866, 153.464], ["M6", 82.566, 153.464],
  ["M6", 85.266, 153.464], ["M6", 87.966, 153.464], ["M6", 90.666, 153.464], ["M6", 93.366, 153.464],
  ["M6", 96.066, 153.464], ["M6", 98.766, 153.464], ["M6", 101.466, 153.464], ["M6", 104.166, 153.464],
  ["M6", 106.866, 153.464], ["M6", 109.566, 153.464], ["M6", 112.266, 153.464], ["M6", 114.803, 153.464],
  ["M6", 39.366, 159.248], ["M6", 42.066, 159.248], ["M6", 44.766, 159.248], ["M6", 47.466, 159.248],
  ["M6", 50.166, 159.248], ["M6", 52.866, 159.248], ["M6", 55.566, 159.248], ["M6", 1.566, 164.56],
  ["M6", 4.266, 164.56], ["M6", 6.966, 164.56], ["M6", 9.666, 164.56], ["M6", 12.366, 164.56],
  ["M6", 15.066, 164.56], ["M6", 17.766, 164.56], ["M6", 20.466, 164.56], ["M6", 23.166, 164.56],
  ["M6", 25.866, 164.56], ["M6", 28.566, 164.56], ["M6", 31.266, 164.56], ["M6", 33.966, 164.56],
  ["M6", 36.666, 164.56], ["M6", 39.366, 164.56], ["M6", 42.066, 164.56], ["M6", 44.766, 164.56],
  ["M6", 47.466, 164.56], ["M6", 50.166, 164.56], ["M6", 52.866, 164.56], ["M6", 55.566, 164.56],
  ["M6", 58.266, 164.56], ["M6", 60.966, 164.56], ["M6", 63.666, 164.56], ["M6", 66.366, 164.56],
  ["M6", 69.066, 164.56], ["M6", 71.766, 164.56], ["M6", 74.466, 164.56], ["M6", 77.166, 164.56],
  ["M6", 79.866, 164.56], ["M6", 82.566, 164.56], ["M6", 85.266, 164.56], ["M6", 87.966, 164.56],
  ["M6", 90.666, 164.56], ["M6", 93.366, 164.56], ["M6", 96.066, 164.56], ["M6", 98.766, 164.56],
  ["M6", 101.466, 164.56], ["M6", 104.166, 164.56], ["M6", 106.866, 164.56], ["M6", 109.566, 164.56],
  ["M6", 112.266, 164.56], ["M6", 114.803, 164.56], ["M6", 1.566, 173.24], ["M6", 4.266, 173.24],
  ["M6", 6.966, 173.24], ["M6", 9.666, 173.24], ["M6", 12.366, 173.24], ["M6", 15.066, 173.24],
  ["M6", 17.766, 173.24], ["M6", 20.466, 173.24], ["M6", 23.166, 173.24], ["M6", 25.866, 173.24],
  ["M6", 28.566, 173.24], ["M6", 31.266, 173.24], ["M6", 33.966, 173.24], ["M6", 36.666, 173.24],
  ["M6", 39.366, 173.24], ["M6", 42.066, 173.24], ["M6", 44.766, 173.24], ["M6", 47.466, 173.24],
  ["M6", 50.166, 173.24], ["M6", 52.866, 173.24], ["M6", 55.566, 173.24], ["M6", 58.266, 173.24],
  ["M6", 60.966, 173.24], ["M6", 63.666, 173.24], ["M6", 66.366, 173.24], ["M6", 69.066, 173.24],
  ["M6", 71.766, 173.24], ["M6", 74.466, 173.24], ["M6", 77.166, 173.24], ["M6", 79.866, 173.24],
  ["M6", 82.566, 173.24], ["M6", 85.266, 173.24], ["M6", 87.966, 173.24], ["M6", 90.666, 173.24],
  ["M6", 93.366, 173.24], ["M6", 96.066, 173.24], ["M6", 98.766, 173.24], ["M6", 101.466, 173.24],
  ["M6", 104.166, 173.24], ["M6", 106.866, 173.24], ["M6", 109.566, 173.24], ["M6", 112.266, 173.24],
  ["M6", 114.803, 173.24], ["M6", 1.566, 184.336], ["M6", 4.266, 184.336], ["M6", 6.966, 184.336],
  ["M6", 9.666, 184.336], ["M6", 12.366, 184.336], ["M6", 15.066, 184.336], ["M6", 17.766, 184.336],
  ["M6", 20.466, 184.336], ["M6", 23.166, 184.336], ["M6", 25.866, 184.336], ["M6", 28.566, 184.336],
  ["M6", 31.266, 184.336], ["M6", 33.966, 184.336], ["M6", 36.666, 184.336], ["M6", 39.366, 184.336],
  ["M6", 42.066, 184.336], ["M6", 44.766, 184.336], ["M6", 47.466, 184.336], ["M6", 50.166, 184.336],
  ["M6", 52.866, 184.336], ["M6", 55.566, 184.336], ["M6", 58.266, 184.336], ["M6", 60.966, 184.336],
  ["M6", 63.666, 184.336], ["M6", 66.366, 184.336], ["M6", 69.066, 184.336], ["M6", 71.766, 184.336],
  ["M6", 74.466, 184.336], ["M6", 77.166, 184.336], ["M6", 79.866, 184.336], ["M6", 82.566, 184.336],
  ["M6", 85.266, 184.336], ["M6", 87.966, 184.336], ["M6", 90.666, 184.336], ["M6", 93.366, 184.336],
  ["M6", 96.066, 184.336], ["M6", 98.766, 184.336], ["M6", 101.466, 184.336], ["M6", 104.166, 184.336],
  ["M6", 106.866, 184.336], ["M6", 109.566, 184.336], ["M6", 112.266, 184.336], ["M6", 114.803, 184.336],
  ["M6", 1.566, 193.016], ["M6", 4.266, 193.016], ["M6", 6.966, 193.016], ["M6", 9.666, 193.016],
  ["M6", 12.366, 193.016], ["M6", 15.066, 193.016], ["M6", 17.766, 193.016], ["M6", 20.466, 193.016],
  ["M6", 23.166, 193.016], ["M6", 25.866, 193.016], ["M6", 28.566, 193.016], ["M6", 31.266, 193.016],
  ["M6", 33.966, 193.016], ["M6", 36.666, 193.016], ["M6", 39.366, 193.016], ["M6", 42.066, 193.016],
  ["M6", 44.766, 193.016], ["M6", 47.466, 193.016], ["M6", 50.166, 193.016], ["M6", 52.866, 193.016],
  ["M6", 55.566, 193.016], ["M6", 58.266, 193.016], ["M6", 60.966, 193.016], ["M6", 63.666, 193.016],
  ["M6", 66.366, 193.016], ["M6", 69.066, 193.016], ["M6", 71.766, 193.016], ["M6", 74.466, 193.016],
  ["M6", 77.166, 193.016], ["M6", 79.866, 193.016], ["M6", 82.566, 193.016], ["M6", 85.266, 193.016],
  ["M6", 87.966, 193.016], ["M6", 90.666, 193.016], ["M6", 93.366, 193.016], ["M6", 96.066, 193.016],
  ["M6", 98.766, 193.016], ["M6", 101.466, 193.016], ["M6", 104.166, 193.016], ["M6", 106.866, 193.016],
  ["M6", 109.566, 193.016], ["M6", 112.266, 193.016], ["M6", 114.803, 193.016],
]
sources.VSS = [
  ["M6", 0.244, 5.352], ["M6", 2.916, 5.352], ["M6", 5.616, 5.352], ["M6", 8.316, 5.352],
  ["M6", 11.016, 5.352], ["M6", 13.716, 5.352], ["M6", 16.416, 5.352], ["M6", 19.116, 5.352],
  ["M6", 21.816, 5.352], ["M6", 24.516, 5.352], ["M6", 27.216, 5.352], ["M6", 29.916, 5.352],
  ["M6", 32.616, 5.352], ["M6", 35.316, 5.352], ["M6", 38.016, 5.352], ["M6", 40.716, 5.352],
  ["M6", 43.416, 5.352], ["M6", 46.116, 5.352], ["M6", 48.816, 5.352], ["M6", 51.516, 5.352],
  ["M6", 54.216, 5.352], ["M6", 56.916, 5.352], ["M6", 59.616, 5.352], ["M6", 62.316, 5.352],
  ["M6", 65.016, 5.352], ["M6", 67.716, 5.352], ["M6", 70.416, 5.352], ["M6", 73.116, 5.352],
  ["M6", 75.816, 5.352], ["M6", 78.516, 5.352], ["M6", 81.216, 5.352], ["M6", 83.916, 5.352],
  ["M6", 86.616, 5.352], ["M6", 89.316, 5.352], ["M6", 92.016, 5.352], ["M6", 94.716, 5.352],
  ["M6", 97.416, 5.352], ["M6", 100.116, 5.352], ["M6", 102.816, 5.352], ["M6", 105.516, 5.352],
  ["M6", 108.216, 5.352], ["M6", 110.916, 5.352], ["M6", 113.616, 5.352], ["M6", 0.244, 14.032],
  ["M6", 2.916, 14.032], ["M6", 5.616, 14.032], ["M6", 8.316, 14.032], ["M6", 11.016, 14.032],
  ["M6", 13.716, 14.032], ["M6", 16.416, 14.032], ["M6", 19.116, 14.032], ["M6", 21.816, 14.032],
  ["M6", 24.516, 14.032], ["M6", 27.216, 14.032], ["M6", 29.916, 14.032], ["M6", 32.616, 14.032],
  ["M6", 35.316, 14.032], ["M6", 38.016, 14.032], ["M6", 40.716, 14.032], ["M6", 43.416, 14.032],
  ["M6", 46.116, 14.032], ["M6", 48.816, 14.032], ["M6", 51.516, 14.032], ["M6", 54.216, 14.032],
  ["M6", 56.916, 14.032], ["M6", 59.616, 14.032], ["M6", 62.316, 14.032], ["M6", 65.016, 14.032],
  ["M6", 67.716, 14.032], ["M6", 70.416, 14.032], ["M6", 73.116, 14.032], ["M6", 75.816, 14.032],
  ["M6", 78.516, 14.032], ["M6", 81.216, 14.032], ["M6", 83.916, 14.032], ["M6", 86.616, 14.032],
  ["M6", 89.316, 14.032], ["M6", 92.016, 14.032], ["M6", 94.716, 14.032], ["M6", 97.416, 14.032],
  ["M6", 100.116, 14.032], ["M6", 102.816, 14.032], ["M6", 105.516, 14.032], ["M6", 108.216, 14.032],
  ["M6", 110.916, 14.032], ["M6", 113.616, 14.032], ["M6", 0.244, 25.128], ["M6", 2.916, 25.128],
  ["M6", 5.616, 25.128], ["M6", 8.316, 25.128], ["M6", 11.016, 25.128], ["M6", 13.716, 25.128],
  ["M6", 16.416, 25.128], ["M6", 19.116, 25.128], ["M6", 21.816, 25.128], ["M6", 24.516, 25.128],
  ["M6", 27.216, 25.128], ["M6", 29.916, 25.128], ["M6", 32.616, 25.128], ["M6", 35.316, 25.128],
  ["M6", 38.016, 25.128], ["M6", 40.716, 25.128], ["M6", 43.416, 25.128], ["M6", 46.116, 25.128],
  ["M6", 48.816, 25.128], ["M6", 51.516, 25.128], ["M6", 54.216, 25.128], ["M6", 56.916, 25.128],
  ["M6", 59.616, 25.128], ["M6", 62.316, 25.128], ["M6", 65.016, 25.128], ["M6", 67.716, 25.128],
  ["M6", 70.416, 25.128], ["M6", 73.116, 25.128], ["M6", 75.816, 25.128], ["M6", 78.516, 25.128],
  ["M6", 81.216, 25.128], ["M6", 83.916, 25.128], ["M6", 86.616, 25.128], ["M6", 89.316, 25.128],
  ["M6", 92.016, 25.128], ["M6", 94.716, 25.128], ["M6", 97.416, 25.128], ["M6", 100.116, 25.128],
  ["M6", 102.816, 25.128], ["M6", 105.516, 25.128], ["M6", 108.216, 25.128], ["M6", 110.916, 25.128],
  ["M6", 113.616, 25.128], ["M6", 0.244, 33.808], ["M6", 2.916, 33.808], ["M6", 5.616, 33.808],
  ["M6", 8.316, 33.808], ["M6", 11.016, 33.808], ["M6", 13.716, 33.808], ["M6", 16.416, 33.808],
  ["M6", 19.116, 33.808], ["M6", 21.816, 33.808], ["M6", 24.516, 33.808], ["M6", 27.216, 33.808],
  ["M6", 29.916, 33.808], ["M6", 32.616, 33.808], ["M6", 35.316, 33.808], ["M6", 38.016, 33.808],
  ["M6", 40.716, 33.808], ["M6", 43.416, 33.808], ["M6", 46.116, 33.808], ["M6", 48.816, 33.808],
  ["M6", 51.516, 33.808], ["M6", 54.216, 33.808], ["M6", 56.916, 33.808], ["M6", 59.616, 33.808],
  ["M6", 62.316, 33.808], ["M6", 65.016, 33.808], ["M6", 67.716, 33.808], ["M6", 70.416, 33.808],
  ["M6", 73.116, 33.808], ["M6", 75.816, 33.808], ["M6", 78.516, 33.808], ["M6", 81.216, 33.808],
  ["M6", 83.916, 33.808], ["M6", 86.616, 33.808], ["M6", 89.316, 33.808], ["M6", 92.016, 33.808],
  ["M6", 94.716, 33.808], ["M6", 97.416, 33.808], ["M6", 100.116, 33.808], ["M6", 102.816, 33.808],
  ["M6", 105.516, 33.808], ["M6", 108.216, 33.808], ["M6", 110.916, 33.808], ["M6", 113.616, 33.808],
  ["M6", 11.164, 39.44], ["M6", 13.716, 39.44], ["M6", 16.416, 39.44], ["M6", 19.116, 39.44],
  ["M6", 21.816, 39.44], ["M6", 24.516, 39.44], ["M6", 27.216, 39.44], ["M6", 29.852, 39.44],
  ["M6", 0.244, 44.904], ["M6", 2.916, 44.904], ["M6", 5.616, 44.904], ["M6", 8.316, 44.904],
  ["M6", 11.016, 44.904], ["M6", 13.716, 44.904], ["M6", 16.416, 44.904], ["M6", 19.116, 44.904],
  ["M6", 21.816, 44.904], ["M6", 24.516, 44.904], ["M6", 27.216, 44.904], ["M6", 29.916, 44.904],
  ["M6", 32.616, 44.904], ["M6", 35.316, 44.904], ["M6", 38.016, 44.904], ["M6", 40.716, 44.904],
  ["M6", 43.416, 44.904], ["M6", 46.116, 44.904], ["M6", 48.816, 44.904], ["M6", 51.516, 44.904],
  ["M6", 54.216, 44.904], ["M6", 56.916, 44.904], ["M6", 59.616, 44.904], ["M6", 62.316, 44.904],
  ["M6", 65.016, 44.904], ["M6", 67.716, 44.904], ["M6", 70.416, 44.904], ["M6", 73.116, 44.904],
  ["M6", 75.816, 44.904], ["M6", 78.516, 44.904], ["M6", 81.216, 44.904], ["M6", 83.916, 44.904],
  ["M6", 86.616, 44.904], ["M6", 89.316, 44.904], ["M6", 92.016, 44.904], ["M6", 94.716, 44.904],
  ["M6", 97.416, 44.904], ["M6", 100.116, 44.904], ["M6", 102.816, 44.904], ["M6", 105.516, 44.904],
  ["M6", 108.216, 44.904], ["M6", 110.916, 44.904], ["M6", 113.616, 44.904], ["M6", 0.244, 53.584],
  ["M6", 2.916, 53.584], ["M6", 5.616, 53.584], ["M6", 8.316, 53.584], ["M6", 11.016, 53.584],
  ["M6", 13.716, 53.584], ["M6", 16.416, 53.584], ["M6", 19.116, 53.584], ["M6", 21.816, 53.584],
  ["M6", 24.516, 53.584], ["M6", 27.216, 53.584], ["M6", 29.916, 53.584], ["M6", 32.616, 53.584],
  ["M6", 35.316, 53.584], ["M6", 38.016, 53.584], ["M6", 40.716, 53.584], ["M6", 43.416, 53.584],
  ["M6", 46.116, 53.584], ["M6", 48.816, 53.584], ["M6", 51.516, 53.584], ["M6", 54.216, 53.584],
  ["M6", 56.916, 53.584], ["M6", 59.616, 53.584], ["M6", 62.316, 53.584], ["M6", 65.016, 53.584],
  ["M6", 67.716, 53.584], ["M6", 70.416, 53.584], ["M6", 73.116, 53.584], ["M6", 75.816, 53.584],
  ["M6", 78.516, 53.584], ["M6", 81.216, 53.584], ["M6", 83.916, 53.584], ["M6", 86.616, 53.584],
  ["M6", 89.316, 53.584], ["M6", 92.016, 53.584], ["M6", 94.716, 53.584], ["M6", 97.416, 53.584],
  ["M6", 100.116, 53.584], ["M6", 102.816, 53.584], ["M6", 105.516, 53.584], ["M6", 108.216, 53.584],
  ["M6", 110.916, 53.584], ["M6", 113.616, 53.584], ["M6", 0.244, 64.68], ["M6", 2.916, 64.68],
  ["M6", 5.616, 64.68], ["M6", 8.316, 64.68], ["M6", 11.016, 64.68], ["M6", 13.716, 64.68],
  ["M6", 16.416, 64.68], ["M6", 19.116, 64.68], ["M6", 21.816, 64.68], ["M6", 24.516, 64.68],
  ["M6", 27.216, 64.68], ["M6", 29.916, 64.68], ["M6", 32.616, 64.68], ["M6", 35.316, 64.68],
  ["M6", 38.016, 64.68], ["M6", 40.716, 64.68], ["M6", 43.416, 64.68], ["M6", 46.116, 64.68],
  ["M6", 48.816, 64.68], ["M6", 51.516, 64.68], ["M6", 54.216, 64.68], ["M6", 56.916, 64.68],
  ["M6", 59.616, 64.68], ["M6", 62.316, 64.68], ["M6", 65.016, 64.68], ["M6", 67.716, 64.68],
  ["M6", 70.416, 64.68], ["M6", 73.116, 64.68], ["M6", 75.816, 64.68], ["M6", 78.516, 64.68],
  ["M6", 81.216, 64.68], ["M6", 83.916, 64.68], ["M6", 86.616, 64.68], ["M6", 89.316, 64.68],
  ["M6", 92.016, 64.68], ["M6", 94.716, 64.68], ["M6", 97.416, 64.68], ["M6", 100.116, 64.68],
  ["M6", 102.816, 64.68], ["M6", 105.516, 64.68], ["M6", 108.216, 64.68], ["M6", 110.916, 64.68],
  ["M6", 113.616, 64.68], ["M6", 0.244, 73.36], ["M6", 2.916, 73.36], ["M6", 5.616, 73.36],
  ["M6", 8.316, 73.36], ["M6", 11.016, 73.36], ["M6", 13.716, 73.36], ["M6", 16.416, 73.36],
  ["M6", 19.116, 73.36], ["M6", 21.816, 73.36], ["M6", 24.516, 73.36], ["M6", 27.216, 73.36],
  ["M6", 29.916, 73.36], ["M6", 32.616, 73.36], ["M6", 35.316, 73.36], ["M6", 38.016, 73.36],
  ["M6", 40.716, 73.36], ["M6", 43.416, 73.36], ["M6", 46.116, 73.36], ["M6", 48.816, 73.36],
  ["M6", 51.516, 73.36], ["M6", 54.216, 73.36], ["M6", 56.916, 73.36], ["M6", 59.616, 73.36],
  ["M6", 62.316, 73.36], ["M6", 65.016, 73.36], ["M6", 67.716, 73.36], ["M6", 70.416, 73.36],
  ["M6", 73.116, 73.36], ["M6", 75.816, 73.36], ["M6", 78.516, 73.36], ["M6", 81.216, 73.36],
  ["M6", 83.916, 73.36], ["M6", 86.616, 73.36], ["M6", 89.316, 73.36], ["M6", 92.016, 73.36],
  ["M6", 94.716, 73.36], ["M6", 97.416, 73.36], ["M6", 100.116, 73.36], ["M6", 102.816, 73.36],
  ["M6", 105.516, 73.36], ["M6", 108.216, 73.36], ["M6", 110.916, 73.36], ["M6", 113.616, 73.36],
  ["M6", 0.244, 84.456], ["M6", 2.916, 84.456], ["M6", 5.616, 84.456], ["M6", 8.316, 84.456],
  ["M6", 11.016, 84.456], ["M6", 13.716, 84.456], ["M6", 16.416, 84.456], ["M6", 19.116, 84.456],
  ["M6", 21.816, 84.456], ["M6", 24.516, 84.456], ["M6", 27.216, 84.456], ["M6", 29.916, 84.456],
  ["M6", 32.616, 84.456], ["M6", 35.316, 84.456], ["M6", 38.016, 84.456], ["M6", 40.716, 84.456],
  ["M6", 43.416, 84.456], ["M6", 46.116, 84.456], ["M6", 48.816, 84.456], ["M6", 51.516, 84.456],
  ["M6", 54.216, 84.456], ["M6", 56.916, 84.456], ["M6", 59.616, 84.456], ["M6", 62.316, 84.456],
  ["M6", 65.016, 84.456], ["M6", 67.716, 84.456], ["M6", 70.416, 84.456], ["M6", 73.116, 84.456],
  ["M6", 75.816, 84.456], ["M6", 78.516, 84.456], ["M6", 81.216, 84.456], ["M6", 83.916, 84.456],
  ["M6", 86.616, 84.456], ["M6", 89.316, 84.456], ["M6", 92.016, 84.456], ["M6", 94.716, 84.456],
  ["M6", 97.416, 84.456], ["M6", 100.116, 84.456], ["M6", 102.816, 84.456], ["M6", 105.516, 84.456],
  ["M6", 108.216, 84.456], ["M6", 110.916, 84.456], ["M6", 113.616, 84.456], ["M6", 0.244, 93.136],
  ["M6", 2.916, 93.136], ["M6", 5.616, 93.136], ["M6", 8.316, 93.136], ["M6", 11.016, 93.136],
  ["M6", 13.716, 93.136], ["M6", 16.416, 93.136], ["M6", 19.116, 93.136], ["M6", 21.816, 93.136],
  ["M6", 24.516, 93.136], ["M6", 27.216, 93.136], ["M6", 29.916, 93.136], ["M6", 32.616, 93.136],
  ["M6", 35.316, 93.136], ["M6", 38.016, 93.136], ["M6", 40.716, 93.136], ["M6", 43.416, 93.136],
  ["M6", 46.116, 93.136], ["M6", 48.816, 93.136], ["M6", 51.516, 93.136], ["M6", 54.216, 93.136],
  ["M6", 56.916, 93.136], ["M6", 59.616, 93.136], ["M6", 62.316, 93.136], ["M6", 65.016, 93.136],
  ["M6", 67.716, 93.136], ["M6", 70.416, 93.136], ["M6", 73.116, 93.136], ["M6", 75.816, 93.136],
  ["M6", 78.516, 93.136], ["M6", 81.216, 93.136], ["M6", 83.916, 93.136], ["M6", 86.616, 93.136],
  ["M6", 89.316, 93.136], ["M6", 92.016, 93.136], ["M6", 94.716, 93.136], ["M6", 97.416, 93.136],
  ["M6", 100.116, 93.136], ["M6", 102.816, 93.136], ["M6", 105.516, 93.136], ["M6", 108.216, 93.136],
  ["M6", 110.916, 93.136], ["M6", 113.616, 93.136], ["M6", 0.244, 104.232], ["M6", 2.916, 104.232],
  ["M6", 5.616, 104.232], ["M6", 8.316, 104.232], ["M6", 11.016, 104.232], ["M6", 13.716, 104.232],
  ["M6", 16.416, 104.232], ["M6", 19.116, 104.232], ["M6", 21.816, 104.232], ["M6", 24.516, 104.232],
  ["M6", 27.216, 104.232], ["M6", 29.916, 104.232], ["M6", 32.616, 104.232], ["M6", 35.316, 104.232],
  ["M6", 38.016, 104.232], ["M6", 40.716, 104.232], ["M6", 43.416, 104.232], ["M6", 46.116, 104.232],
  ["M6", 48.816, 104.232], ["M6", 51.516, 104.232], ["M6", 54.216, 104.232], ["M6", 56.916, 104.232],
  ["M6", 59.616, 104.232], ["M6", 62.316, 104.232], ["M6", 65.016, 104.232], ["M6", 67.716, 104.232],
  ["M6", 70.416, 104.232], ["M6", 73.116, 104.232], ["M6", 75.816, 104.232], ["M6", 78.516, 104.232],
  ["M6", 81.216, 104.232], ["M6", 83.916, 104.232], ["M6", 86.616, 104.232], ["M6", 89.316, 104.232],
  ["M6", 92.016, 104.232], ["M6", 94.716, 104.232], ["M6", 97.416, 104.232], ["M6", 100.116, 104.232],
  ["M6", 102.816, 104.232], ["M6", 105.516, 104.232], ["M6", 108.216, 104.232], ["M6", 110.916, 104.232],
  ["M6", 113.616, 104.232], ["M6", 0.244, 112.912], ["M6", 2.916, 112.912], ["M6", 5.616, 112.912],
  ["M6", 8.316, 112.912], ["M6", 11.016, 112.912], ["M6", 13.716, 112.912], ["M6", 16.416, 112.912],
  ["M6", 19.116, 112.912], ["M6", 21.816, 112.912], ["M6", 24.516, 112.912], ["M6", 27.216, 112.912],
  ["M6", 29.916, 112.912], ["M6", 32.616, 112.912], ["M6", 35.316, 112.912], ["M6", 38.016, 112.912],
  ["M6", 40.716, 112.912], ["M6", 43.416, 112.912], ["M6", 46.116, 112.912], ["M6", 48.816, 112.912],
  ["M6", 51.516, 112.912], ["M6", 54.216, 112.912], ["M6", 56.916, 112.912], ["M6", 59.616, 112.912],
  ["M6", 62.316, 112.912], ["M6", 65.016, 112.912], ["M6", 67.716, 112.912], ["M6", 70.416, 112.912],
  ["M6", 73.116, 112.912], ["M6", 75.816, 112.912], ["M6", 78.516, 112.912], ["M6", 81.216, 112.912],
  ["M6", 83.916, 112.912], ["M6", 86.616, 112.912], ["M6", 89.316, 112.912], ["M6", 92.016, 112.912],
  ["M6", 94.716, 112.912], ["M6", 97.416, 112.912], ["M6", 100.116, 112.912], ["M6", 102.816, 112.912],
  ["M6", 105.516, 112.912], ["M6", 108.216, 112.912], ["M6", 110.916, 112.912], ["M6", 113.616, 112.912],
  ["M6", 0.244, 124.008], ["M6", 2.916, 124.008], ["M6", 5.616, 124.008], ["M6", 8.316, 124.008],
  ["M6", 11.016, 124.008], ["M6", 13.716, 124.008], ["M6", 16.416, 124.008], ["M6", 19.116, 124.008],
  ["M6", 21.816, 124.008], ["M6", 24.516, 124.008], ["M6", 27.216, 124.008], ["M6", 29.916, 124.008],
  ["M6", 32.616, 124.008], ["M6", 35.316, 124.008], ["M6", 38.016, 124.008], ["M6", 40.716, 124.008],
  ["M6", 43.416, 124.008], ["M6", 46.116, 124.008], ["M6", 48.816, 124.008], ["M6", 51.516, 124.008],
  ["M6", 54.216, 124.008], ["M6", 56.916, 124.008], ["M6", 59.616, 124.008], ["M6", 62.316, 124.008],
  ["M6", 65.016, 124.008], ["M6", 67.716, 124.008], ["M6", 70.416, 124.008], ["M6", 73.116, 124.008],
  ["M6", 75.816, 124.008], ["M6", 78.516, 124.008], ["M6", 81.216, 124.008], ["M6", 83.916, 124.008],
  ["M6", 86.616, 124.008], ["M6", 89.316, 124.008], ["M6", 92.016, 124.008], ["M6", 94.716, 124.008],
  ["M6", 97.416, 124.008], ["M6", 100.116, 124.008], ["M6", 102.816, 124.008], ["M6", 105.516, 124.008],
  ["M6", 108.216, 124.008], ["M6", 110.916, 124.008], ["M6", 113.616, 124.008], ["M6", 0.244, 132.688],
  ["M6", 2.916, 132.688], ["M6", 5.616, 132.688], ["M6", 8.316, 132.688], ["M6", 11.016, 132.688],
  ["M6", 13.716, 132.688], ["M6", 16.416, 132.688], ["M6", 19.116, 132.688], ["M6", 21.816, 132.688],
  ["M6", 24.516, 132.688], ["M6", 27.216, 132.688], ["M6", 29.916, 132.688], ["M6", 32.616, 132.688],
  ["M6", 35.316, 132.688], ["M6", 38.016, 132.688], ["M6", 40.716, 132.688], ["M6", 43.416, 132.688],
  ["M6", 46.116, 132.688], ["M6", 48.816, 132.688], ["M6", 51.516, 132.688], ["M6", 54.216, 132.688],
  ["M6", 56.916, 132.688], ["M6", 59.616, 132.688], ["M6", 62.316, 132.688], ["M6", 65.016, 132.688],
  ["M6", 67.716, 132.688], ["M6", 70.416, 132.688], ["M6", 73.116, 132.688], ["M6", 75.816, 132.688],
  ["M6", 78.516, 132.688], ["M6", 81.216, 132.688], ["M6", 83.916, 132.688], ["M6", 86.616, 132.688],
  ["M6", 89.316, 132.688], ["M6", 92.016, 132.688], ["M6", 94.716, 132.688], ["M6", 97.416, 132.688],
  ["M6", 100.116, 132.688], ["M6", 102.816, 132.688], ["M6", 105.516, 132.688], ["M6", 108.216, 132.688],
  ["M6", 110.916, 132.688], ["M6", 113.616, 132.688], ["M6", 0.244, 143.784], ["M6", 2.916, 143.784],
  ["M6", 5.616, 143.784], ["M6", 8.316, 143.784], ["M6", 11.016, 143.784], ["M6", 13.716, 143.784],
  ["M6", 16.416, 143.784], ["M6", 19.116, 143.784], ["M6", 21.816, 143.784], ["M6", 24.516, 143.784],
  ["M6", 27.216, 143.784], ["M6", 29.916, 143.784], ["M6", 32.616, 143.784], ["M6", 35.316, 143.784],
  ["M6", 38.016, 143.784], ["M6", 40.716, 143.784], ["M6", 43.416, 143.784], ["M6", 46.116, 143.784],
  ["M6", 48.816, 143.784], ["M6", 51.516, 143.784], ["M6", 54.216, 143.784], ["M6", 56.916, 143.784],
  ["M6", 59.616, 143.784], ["M6", 62.316, 143.784], ["M6", 65.016, 143.784], ["M6", 67.716, 143.784],
  ["M6", 70.416, 143.784], ["M6", 73.116, 143.784], ["M6", 75.816, 143.784], ["M6", 78.516, 143.784],
  ["M6", 81.216, 143.784], ["M6", 83.916, 143.784], ["M6", 86.616, 143.784], ["M6", 89.316, 143.784],
  ["M6", 92.016, 143.784], ["M6", 94.716, 143.784], ["M6", 97.416, 143.784], ["M6", 100.116, 143.784],
  ["M6", 102.816, 143.784], ["M6", 105.516, 143.784], ["M6", 108.216, 143.784], ["M6", 110.916, 143.784],
  ["M6", 113.616, 143.784], ["M6", 0.244, 152.464], ["M6", 2.916, 152.464], ["M6", 5.616, 152.464],
  ["M6", 8.316, 152.464], ["M6", 11.016, 152.464], ["M6", 13.716, 152.464], ["M6", 16.416, 152.464],
  ["M6", 19.116, 152.464], ["M6", 21.816, 152.464], ["M6", 24.516, 152.464], ["M6", 27.216, 152.464],
  ["M6", 29.916, 152.464], ["M6", 32.616, 152.464], ["M6", 35.316, 152.464], ["M6", 38.016, 152.464],
  ["M6", 40.716, 152.464], ["M6", 43.416, 152.464], ["M6", 46.116, 152.464], ["M6", 48.816, 152.464],
  ["M6", 51.516, 152.464], ["M6", 54.216, 152.464], ["M6", 56.916, 152.464], ["M6", 59.616, 152.464],
  ["M6", 62.316, 152.464], ["M6", 65.016, 152.464], ["M6", 67.716, 152.464], ["M6", 70.416, 152.464],
  ["M6", 73.116, 152.464], ["M6", 75.816, 152.464], ["M6", 78.516, 152.464], ["M6", 81.216, 152.464],
  ["M6", 83.916, 152.464], ["M6", 86.616, 152.464], ["M6", 89.316, 152.464], ["M6", 92.016, 152.464],
  ["M6", 94.716, 152.464], ["M6", 97.416, 152.464], ["M6", 100.116, 152.464], ["M6", 102.816, 152.464],
  ["M6", 105.516, 152.464], ["M6", 108.216, 152.464], ["M6", 110.916, 152.464], ["M6", 113.616, 152.464],
  ["M6", 0.244, 163.56], ["M6", 2.916, 163.56], ["M6", 5.616, 163.56], ["M6", 8.316, 163.56],
  ["M6", 11.016, 163.56], ["M6", 13.716, 163.56], ["M6", 16.416, 163.56], ["M6", 19.116, 163.56],
  ["M6", 21.816, 163.56], ["M6", 24.516, 163.56], ["M6", 27.216, 163.56], ["M6", 29.916, 163.56],
  ["M6", 32.616, 163.56], ["M6", 35.316, 163.56], ["M6", 38.016, 163.56], ["M6", 40.716, 163.56],
  ["M6", 43.416, 163.56], ["M6", 46.116, 163.56], ["M6", 48.816, 163.56], ["M6", 51.516, 163.56],
  ["M6", 54.216, 163.56], ["M6", 56.916, 163.56], ["M6", 59.616, 163.56], ["M6", 62.316, 163.56],
  ["M6", 65.016, 163.56], ["M6", 67.716, 163.56], ["M6", 70.416, 163.56], ["M6", 73.116, 163.56],
  ["M6", 75.816, 163.56], ["M6", 78.516, 163.56], ["M6", 81.216, 163.56], ["M6", 83.916, 163.56],
  ["M6", 86.616, 163.56], ["M6", 89.316, 163.56], ["M6", 92.016, 163.56], ["M6", 94.716, 163.56],
  ["M6", 97.416, 163.56], ["M6", 100.116, 163.56], ["M6", 102.816, 163.56], ["M6", 105.516, 163.56],
  ["M6", 108.216, 163.56], ["M6", 110.916, 163.56], ["M6", 113.616, 163.56], ["M6", 0.244, 172.24],
  ["M6", 2.916, 172.24], ["M6", 5.616, 172.24], ["M6", 8.316, 172.24], ["M6", 11.016, 172.24],
  ["M6", 13.716, 172.24], ["M6", 16.416, 172.24], ["M6", 19.116, 172.24], ["M6", 21.816, 172.24],
  ["M6", 24.516, 172.24], ["M6", 27.216, 172.24], ["M6", 29.916, 172.24], ["M6", 32.616, 172.24],
  ["M6", 35.316, 172.24], ["M6", 38.016, 172.24], ["M6", 40.716, 172.24], ["M6", 43.416, 172.24],
  ["M6", 46.116, 172.24], ["M6", 48.816, 172.24], ["M6", 51.516, 172.24], ["M6", 54.216, 172.24],
  ["M6", 56.916, 172.24], ["M6", 59.616, 172.24], ["M6", 62.316, 172.24], ["M6", 65.016, 172.24],
  ["M6", 67.716, 172.24], ["M6", 70.416, 172.24], ["M6", 73.116, 172.24], ["M6", 75.816, 172.24],
  ["M6", 78.516, 172.24], ["M6", 81.216, 172.24], ["M6", 83.916, 172.24], ["M6", 86.616, 172.24],
  ["M6", 89.316, 172.24], ["M6", 92.016, 172.24], ["M6", 94.716, 172.24], ["M6", 97.416, 172.24],
  ["M6", 100.116, 172.24], ["M6", 102.816, 172.24], ["M6", 105.516, 172.24], ["M6", 108.216, 172.24],
  ["M6", 110.916, 172.24], ["M6", 113.616, 172.24], ["M6", 0.244, 183.336], ["M6", 2.916, 183.336],
  ["M6", 5.616, 183.336], ["M6", 8.316, 183.336], ["M6", 11.016, 183.336], ["M6", 13.716, 183.336],
  ["M6", 16.416, 183.336], ["M6", 19.116, 183.336], ["M6", 21.816, 183.336], ["M6", 24.516, 183.336],
  ["M6", 27.216, 183.336], ["M6", 29.916, 183.336], ["M6", 32.616, 183.336], ["M6", 35.316, 183.336],
  ["M6", 38.016, 183.336], ["M6", 40.716, 183.336], ["M6", 43.416, 183.336], ["M6", 46.116, 183.336],
  ["M6", 48.816, 183.336], ["M6", 51.516, 183.336], ["M6", 54.216, 183.336], ["M6", 56.916, 183.336],
  ["M6", 59.616, 183.336], ["M6", 62.316, 183.336], ["M6", 65.016, 183.336], ["M6", 67.716, 183.336],
  ["M6", 70.416, 183.336], ["M6", 73.116, 183.336], ["M6", 75.816, 183.336], ["M6", 78.516, 183.336],
  ["M6", 81.216, 183.336], ["M6", 83.916, 183.336], ["M6", 86.616, 183.336], ["M6", 89.316, 183.336],
  ["M6", 92.016, 183.336], ["M6", 94.716, 183.336], ["M6", 97.416, 183.336], ["M6", 100.116, 183.336],
  ["M6", 102.816, 183.336], ["M6", 105.516, 183.336], ["M6", 108.216, 183.336], ["M6", 110.916, 183.336],
  ["M6", 113.616, 183.336], ["M6", 0.244, 192.016], ["M6", 2.916, 192.016], ["M6", 5.616, 192.016],
  ["M6", 8.316, 192.016], ["M6", 11.016, 192.016], ["M6", 13.716, 192.016], ["M6", 16.416, 192.016],
  ["M6", 19.116, 192.016], ["M6", 21.816, 192.016], ["M6", 24.516, 192.016], ["M6", 27.216, 192.016],
  ["M6", 29.916, 192.016], ["M6", 32.616, 192.016], ["M6", 35.316, 192.016], ["M6", 38.016, 192.016],
  ["M6", 40.716, 192.016], ["M6", 43.416, 192.016], ["M6", 46.116, 192.016], ["M6", 48.816, 192.016],
  ["M6", 51.516, 192.016], ["M6", 54.216, 192.016], ["M6", 56.916, 192.016], ["M6", 59.616, 192.016],
  ["M6", 62.316, 192.016], ["M6", 65.016, 192.016], ["M6", 67.716, 192.016], ["M6", 70.416, 192.016],
  ["M6", 73.116, 192.016], ["M6", 75.816, 192.016], ["M6", 78.516, 192.016], ["M6", 81.216, 192.016],
  ["M6", 83.916, 192.016], ["M6", 86.616, 192.016], ["M6", 89.316, 192.016], ["M6", 92.016, 192.016],
  ["M6", 94.716, 192.016], ["M6", 97.416, 192.016], ["M6", 100.116, 192.016], ["M6", 102.816, 192.016],
  ["M6", 105.516, 192.016], ["M6", 108.216, 192.016], ["M6", 110.916, 192.016], ["M6", 113.616, 192.016],
]
