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
# Written by 'make partition-sources' (flow/landings.py) from build/flow/genil_cmu/final.def:
# the partition is fed where the top's M7 straps land on its M6 supply pins, which is the
# same set of places on every copy, mirrored or not.
sources.VDD = [
  ["M6", 2.916, 6.352], ["M6", 8.316, 6.352], ["M6", 13.716, 6.352], ["M6", 19.116, 6.352],
  ["M6", 24.516, 6.352], ["M6", 29.916, 6.352], ["M6", 35.316, 6.352], ["M6", 40.716, 6.352],
  ["M6", 46.116, 6.352], ["M6", 51.516, 6.352], ["M6", 56.916, 6.352], ["M6", 62.316, 6.352],
  ["M6", 67.716, 6.352], ["M6", 73.116, 6.352], ["M6", 78.516, 6.352], ["M6", 83.916, 6.352],
  ["M6", 89.316, 6.352], ["M6", 94.716, 6.352], ["M6", 100.116, 6.352], ["M6", 105.516, 6.352],
  ["M6", 110.916, 6.352], ["M6", 2.916, 15.032], ["M6", 8.316, 15.032], ["M6", 13.716, 15.032],
  ["M6", 19.116, 15.032], ["M6", 24.516, 15.032], ["M6", 29.916, 15.032], ["M6", 35.316, 15.032],
  ["M6", 40.716, 15.032], ["M6", 46.116, 15.032], ["M6", 51.516, 15.032], ["M6", 56.916, 15.032],
  ["M6", 62.316, 15.032], ["M6", 67.716, 15.032], ["M6", 73.116, 15.032], ["M6", 78.516, 15.032],
  ["M6", 83.916, 15.032], ["M6", 89.316, 15.032], ["M6", 94.716, 15.032], ["M6", 100.116, 15.032],
  ["M6", 105.516, 15.032], ["M6", 110.916, 15.032], ["M6", 2.916, 26.128], ["M6", 8.316, 26.128],
  ["M6", 13.716, 26.128], ["M6", 19.116, 26.128], ["M6", 24.516, 26.128], ["M6", 29.916, 26.128],
  ["M6", 35.316, 26.128], ["M6", 40.716, 26.128], ["M6", 46.116, 26.128], ["M6", 51.516, 26.128],
  ["M6", 56.916, 26.128], ["M6", 62.316, 26.128], ["M6", 67.716, 26.128], ["M6", 73.116, 26.128],
  ["M6", 78.516, 26.128], ["M6", 83.916, 26.128], ["M6", 89.316, 26.128], ["M6", 94.716, 26.128],
  ["M6", 100.116, 26.128], ["M6", 105.516, 26.128], ["M6", 110.916, 26.128], ["M6", 2.916, 34.808],
  ["M6", 8.316, 34.808], ["M6", 13.716, 34.808], ["M6", 19.116, 34.808], ["M6", 24.516, 34.808],
  ["M6", 29.916, 34.808], ["M6", 35.316, 34.808], ["M6", 40.716, 34.808], ["M6", 46.116, 34.808],
  ["M6", 51.516, 34.808], ["M6", 56.916, 34.808], ["M6", 62.316, 34.808], ["M6", 67.716, 34.808],
  ["M6", 73.116, 34.808], ["M6", 78.516, 34.808], ["M6", 83.916, 34.808], ["M6", 89.316, 34.808],
  ["M6", 94.716, 34.808], ["M6", 100.116, 34.808], ["M6", 105.516, 34.808], ["M6", 110.916, 34.808],
  ["M6", 2.916, 45.904], ["M6", 8.316, 45.904], ["M6", 13.716, 45.904], ["M6", 19.116, 45.904],
  ["M6", 24.516, 45.904], ["M6", 29.916, 45.904], ["M6", 35.316, 45.904], ["M6", 40.716, 45.904],
  ["M6", 46.116, 45.904], ["M6", 51.516, 45.904], ["M6", 56.916, 45.904], ["M6", 62.316, 45.904],
  ["M6", 67.716, 45.904], ["M6", 73.116, 45.904], ["M6", 78.516, 45.904], ["M6", 83.916, 45.904],
  ["M6", 89.316, 45.904], ["M6", 94.716, 45.904], ["M6", 100.116, 45.904], ["M6", 105.516, 45.904],
  ["M6", 110.916, 45.904], ["M6", 2.916, 54.584], ["M6", 8.316, 54.584], ["M6", 13.716, 54.584],
  ["M6", 19.116, 54.584], ["M6", 24.516, 54.584], ["M6", 29.916, 54.584], ["M6", 35.316, 54.584],
  ["M6", 40.716, 54.584], ["M6", 46.116, 54.584], ["M6", 51.516, 54.584], ["M6", 56.916, 54.584],
  ["M6", 62.316, 54.584], ["M6", 67.716, 54.584], ["M6", 73.116, 54.584], ["M6", 78.516, 54.584],
  ["M6", 83.916, 54.584], ["M6", 89.316, 54.584], ["M6", 94.716, 54.584], ["M6", 100.116, 54.584],
  ["M6", 105.516, 54.584], ["M6", 110.916, 54.584], ["M6", 2.916, 65.68], ["M6", 8.316, 65.68],
  ["M6", 13.716, 65.68], ["M6", 19.116, 65.68], ["M6", 24.516, 65.68], ["M6", 29.916, 65.68],
  ["M6", 35.316, 65.68], ["M6", 40.716, 65.68], ["M6", 46.116, 65.68], ["M6", 51.516, 65.68],
  ["M6", 56.916, 65.68], ["M6", 62.316, 65.68], ["M6", 67.716, 65.68], ["M6", 73.116, 65.68],
  ["M6", 78.516, 65.68], ["M6", 83.916, 65.68], ["M6", 89.316, 65.68], ["M6", 94.716, 65.68],
  ["M6", 100.116, 65.68], ["M6", 105.516, 65.68], ["M6", 110.916, 65.68], ["M6", 2.916, 74.36],
  ["M6", 8.316, 74.36], ["M6", 13.716, 74.36], ["M6", 19.116, 74.36], ["M6", 24.516, 74.36],
  ["M6", 29.916, 74.36], ["M6", 35.316, 74.36], ["M6", 40.716, 74.36], ["M6", 46.116, 74.36],
  ["M6", 51.516, 74.36], ["M6", 56.916, 74.36], ["M6", 62.316, 74.36], ["M6", 67.716, 74.36],
  ["M6", 73.116, 74.36], ["M6", 78.516, 74.36], ["M6", 83.916, 74.36], ["M6", 89.316, 74.36],
  ["M6", 94.716, 74.36], ["M6", 100.116, 74.36], ["M6", 105.516, 74.36], ["M6", 110.916, 74.36],
  ["M6", 2.916, 85.456], ["M6", 8.316, 85.456], ["M6", 13.716, 85.456], ["M6", 19.116, 85.456],
  ["M6", 24.516, 85.456], ["M6", 29.916, 85.456], ["M6", 35.316, 85.456], ["M6", 40.716, 85.456],
  ["M6", 46.116, 85.456], ["M6", 51.516, 85.456], ["M6", 56.916, 85.456], ["M6", 62.316, 85.456],
  ["M6", 67.716, 85.456], ["M6", 73.116, 85.456], ["M6", 78.516, 85.456], ["M6", 83.916, 85.456],
  ["M6", 89.316, 85.456], ["M6", 94.716, 85.456], ["M6", 100.116, 85.456], ["M6", 105.516, 85.456],
  ["M6", 110.916, 85.456], ["M6", 2.916, 94.136], ["M6", 8.316, 94.136], ["M6", 13.716, 94.136],
  ["M6", 19.116, 94.136], ["M6", 24.516, 94.136], ["M6", 29.916, 94.136], ["M6", 35.316, 94.136],
  ["M6", 40.716, 94.136], ["M6", 46.116, 94.136], ["M6", 51.516, 94.136], ["M6", 56.916, 94.136],
  ["M6", 62.316, 94.136], ["M6", 67.716, 94.136], ["M6", 73.116, 94.136], ["M6", 78.516, 94.136],
  ["M6", 83.916, 94.136], ["M6", 89.316, 94.136], ["M6", 94.716, 94.136], ["M6", 100.116, 94.136],
  ["M6", 105.516, 94.136], ["M6", 110.916, 94.136], ["M6", 2.916, 105.232], ["M6", 8.316, 105.232],
  ["M6", 13.716, 105.232], ["M6", 19.116, 105.232], ["M6", 24.516, 105.232], ["M6", 29.916, 105.232],
  ["M6", 35.316, 105.232], ["M6", 40.716, 105.232], ["M6", 46.116, 105.232], ["M6", 51.516, 105.232],
  ["M6", 56.916, 105.232], ["M6", 62.316, 105.232], ["M6", 67.716, 105.232], ["M6", 73.116, 105.232],
  ["M6", 78.516, 105.232], ["M6", 83.916, 105.232], ["M6", 89.316, 105.232], ["M6", 94.716, 105.232],
  ["M6", 100.116, 105.232], ["M6", 105.516, 105.232], ["M6", 110.916, 105.232], ["M6", 2.916, 113.912],
  ["M6", 8.316, 113.912], ["M6", 13.716, 113.912], ["M6", 19.116, 113.912], ["M6", 24.516, 113.912],
  ["M6", 29.916, 113.912], ["M6", 35.316, 113.912], ["M6", 40.716, 113.912], ["M6", 46.116, 113.912],
  ["M6", 51.516, 113.912], ["M6", 56.916, 113.912], ["M6", 62.316, 113.912], ["M6", 67.716, 113.912],
  ["M6", 73.116, 113.912], ["M6", 78.516, 113.912], ["M6", 83.916, 113.912], ["M6", 89.316, 113.912],
  ["M6", 94.716, 113.912], ["M6", 100.116, 113.912], ["M6", 105.516, 113.912], ["M6", 110.916, 113.912],
  ["M6", 2.916, 125.008], ["M6", 8.316, 125.008], ["M6", 13.716, 125.008], ["M6", 19.116, 125.008],
  ["M6", 24.516, 125.008], ["M6", 29.916, 125.008], ["M6", 35.316, 125.008], ["M6", 40.716, 125.008],
  ["M6", 46.116, 125.008], ["M6", 51.516, 125.008], ["M6", 56.916, 125.008], ["M6", 62.316, 125.008],
  ["M6", 67.716, 125.008], ["M6", 73.116, 125.008], ["M6", 78.516, 125.008], ["M6", 83.916, 125.008],
  ["M6", 89.316, 125.008], ["M6", 94.716, 125.008], ["M6", 100.116, 125.008], ["M6", 105.516, 125.008],
  ["M6", 110.916, 125.008], ["M6", 2.916, 133.688], ["M6", 8.316, 133.688], ["M6", 13.716, 133.688],
  ["M6", 19.116, 133.688], ["M6", 24.516, 133.688], ["M6", 29.916, 133.688], ["M6", 35.316, 133.688],
  ["M6", 40.716, 133.688], ["M6", 46.116, 133.688], ["M6", 51.516, 133.688], ["M6", 56.916, 133.688],
  ["M6", 62.316, 133.688], ["M6", 67.716, 133.688], ["M6", 73.116, 133.688], ["M6", 78.516, 133.688],
  ["M6", 83.916, 133.688], ["M6", 89.316, 133.688], ["M6", 94.716, 133.688], ["M6", 100.116, 133.688],
  ["M6", 105.516, 133.688], ["M6", 110.916, 133.688], ["M6", 2.916, 144.784], ["M6", 8.316, 144.784],
  ["M6", 13.716, 144.784], ["M6", 19.116, 144.784], ["M6", 24.516, 144.784], ["M6", 29.916, 144.784],
  ["M6", 35.316, 144.784], ["M6", 40.716, 144.784], ["M6", 46.116, 144.784], ["M6", 51.516, 144.784],
  ["M6", 56.916, 144.784], ["M6", 62.316, 144.784], ["M6", 67.716, 144.784], ["M6", 73.116, 144.784],
  ["M6", 78.516, 144.784], ["M6", 83.916, 144.784], ["M6", 89.316, 144.784], ["M6", 94.716, 144.784],
  ["M6", 100.116, 144.784], ["M6", 105.516, 144.784], ["M6", 110.916, 144.784], ["M6", 2.916, 153.464],
  ["M6", 8.316, 153.464], ["M6", 13.716, 153.464], ["M6", 19.116, 153.464], ["M6", 24.516, 153.464],
  ["M6", 29.916, 153.464], ["M6", 35.316, 153.464], ["M6", 40.716, 153.464], ["M6", 46.116, 153.464],
  ["M6", 51.516, 153.464], ["M6", 56.916, 153.464], ["M6", 62.316, 153.464], ["M6", 67.716, 153.464],
  ["M6", 73.116, 153.464], ["M6", 78.516, 153.464], ["M6", 83.916, 153.464], ["M6", 89.316, 153.464],
  ["M6", 94.716, 153.464], ["M6", 100.116, 153.464], ["M6", 105.516, 153.464], ["M6", 110.916, 153.464],
  ["M6", 40.716, 159.248], ["M6", 46.116, 159.248], ["M6", 51.516, 159.248], ["M6", 56.916, 159.248],
  ["M6", 2.916, 164.56], ["M6", 8.316, 164.56], ["M6", 13.716, 164.56], ["M6", 19.116, 164.56],
  ["M6", 24.516, 164.56], ["M6", 29.916, 164.56], ["M6", 35.316, 164.56], ["M6", 40.716, 164.56],
  ["M6", 46.116, 164.56], ["M6", 51.516, 164.56], ["M6", 56.916, 164.56], ["M6", 62.316, 164.56],
  ["M6", 67.716, 164.56], ["M6", 73.116, 164.56], ["M6", 78.516, 164.56], ["M6", 83.916, 164.56],
  ["M6", 89.316, 164.56], ["M6", 94.716, 164.56], ["M6", 100.116, 164.56], ["M6", 105.516, 164.56],
  ["M6", 110.916, 164.56], ["M6", 2.916, 173.24], ["M6", 8.316, 173.24], ["M6", 13.716, 173.24],
  ["M6", 19.116, 173.24], ["M6", 24.516, 173.24], ["M6", 29.916, 173.24], ["M6", 35.316, 173.24],
  ["M6", 40.716, 173.24], ["M6", 46.116, 173.24], ["M6", 51.516, 173.24], ["M6", 56.916, 173.24],
  ["M6", 62.316, 173.24], ["M6", 67.716, 173.24], ["M6", 73.116, 173.24], ["M6", 78.516, 173.24],
  ["M6", 83.916, 173.24], ["M6", 89.316, 173.24], ["M6", 94.716, 173.24], ["M6", 100.116, 173.24],
  ["M6", 105.516, 173.24], ["M6", 110.916, 173.24], ["M6", 2.916, 184.336], ["M6", 8.316, 184.336],
  ["M6", 13.716, 184.336], ["M6", 19.116, 184.336], ["M6", 24.516, 184.336], ["M6", 29.916, 184.336],
  ["M6", 35.316, 184.336], ["M6", 40.716, 184.336], ["M6", 46.116, 184.336], ["M6", 51.516, 184.336],
  ["M6", 56.916, 184.336], ["M6", 62.316, 184.336], ["M6", 67.716, 184.336], ["M6", 73.116, 184.336],
  ["M6", 78.516, 184.336], ["M6", 83.916, 184.336], ["M6", 89.316, 184.336], ["M6", 94.716, 184.336],
  ["M6", 100.116, 184.336], ["M6", 105.516, 184.336], ["M6", 110.916, 184.336], ["M6", 2.916, 193.016],
  ["M6", 8.316, 193.016], ["M6", 13.716, 193.016], ["M6", 19.116, 193.016], ["M6", 24.516, 193.016],
  ["M6", 29.916, 193.016], ["M6", 35.316, 193.016], ["M6", 40.716, 193.016], ["M6", 46.116, 193.016],
  ["M6", 51.516, 193.016], ["M6", 56.916, 193.016], ["M6", 62.316, 193.016], ["M6", 67.716, 193.016],
  ["M6", 73.116, 193.016], ["M6", 78.516, 193.016], ["M6", 83.916, 193.016], ["M6", 89.316, 193.016],
  ["M6", 94.716, 193.016], ["M6", 100.116, 193.016], ["M6", 105.516, 193.016], ["M6", 110.916, 193.016],
]
sources.VSS = [
  ["M6", 0.244, 5.352], ["M6", 5.616, 5.352], ["M6", 11.016, 5.352], ["M6", 16.416, 5.352],
  ["M6", 21.816, 5.352], ["M6", 27.216, 5.352], ["M6", 32.616, 5.352], ["M6", 38.016, 5.352],
  ["M6", 43.416, 5.352], ["M6", 48.816, 5.352], ["M6", 54.216, 5.352], ["M6", 59.616, 5.352],
  ["M6", 65.016, 5.352], ["M6", 70.416, 5.352], ["M6", 75.816, 5.352], ["M6", 81.216, 5.352],
  ["M6", 86.616, 5.352], ["M6", 92.016, 5.352], ["M6", 97.416, 5.352], ["M6", 102.816, 5.352],
  ["M6", 108.216, 5.352], ["M6", 113.616, 5.352], ["M6", 0.244, 14.032], ["M6", 5.616, 14.032],
  ["M6", 11.016, 14.032], ["M6", 16.416, 14.032], ["M6", 21.816, 14.032], ["M6", 27.216, 14.032],
  ["M6", 32.616, 14.032], ["M6", 38.016, 14.032], ["M6", 43.416, 14.032], ["M6", 48.816, 14.032],
  ["M6", 54.216, 14.032], ["M6", 59.616, 14.032], ["M6", 65.016, 14.032], ["M6", 70.416, 14.032],
  ["M6", 75.816, 14.032], ["M6", 81.216, 14.032], ["M6", 86.616, 14.032], ["M6", 92.016, 14.032],
  ["M6", 97.416, 14.032], ["M6", 102.816, 14.032], ["M6", 108.216, 14.032], ["M6", 113.616, 14.032],
  ["M6", 0.244, 25.128], ["M6", 5.616, 25.128], ["M6", 11.016, 25.128], ["M6", 16.416, 25.128],
  ["M6", 21.816, 25.128], ["M6", 27.216, 25.128], ["M6", 32.616, 25.128], ["M6", 38.016, 25.128],
  ["M6", 43.416, 25.128], ["M6", 48.816, 25.128], ["M6", 54.216, 25.128], ["M6", 59.616, 25.128],
  ["M6", 65.016, 25.128], ["M6", 70.416, 25.128], ["M6", 75.816, 25.128], ["M6", 81.216, 25.128],
  ["M6", 86.616, 25.128], ["M6", 92.016, 25.128], ["M6", 97.416, 25.128], ["M6", 102.816, 25.128],
  ["M6", 108.216, 25.128], ["M6", 113.616, 25.128], ["M6", 0.244, 33.808], ["M6", 5.616, 33.808],
  ["M6", 11.016, 33.808], ["M6", 16.416, 33.808], ["M6", 21.816, 33.808], ["M6", 27.216, 33.808],
  ["M6", 32.616, 33.808], ["M6", 38.016, 33.808], ["M6", 43.416, 33.808], ["M6", 48.816, 33.808],
  ["M6", 54.216, 33.808], ["M6", 59.616, 33.808], ["M6", 65.016, 33.808], ["M6", 70.416, 33.808],
  ["M6", 75.816, 33.808], ["M6", 81.216, 33.808], ["M6", 86.616, 33.808], ["M6", 92.016, 33.808],
  ["M6", 97.416, 33.808], ["M6", 102.816, 33.808], ["M6", 108.216, 33.808], ["M6", 113.616, 33.808],
  ["M6", 11.164, 39.44], ["M6", 16.416, 39.44], ["M6", 21.816, 39.44], ["M6", 27.216, 39.44],
  ["M6", 0.244, 44.904], ["M6", 5.616, 44.904], ["M6", 11.016, 44.904], ["M6", 16.416, 44.904],
  ["M6", 21.816, 44.904], ["M6", 27.216, 44.904], ["M6", 32.616, 44.904], ["M6", 38.016, 44.904],
  ["M6", 43.416, 44.904], ["M6", 48.816, 44.904], ["M6", 54.216, 44.904], ["M6", 59.616, 44.904],
  ["M6", 65.016, 44.904], ["M6", 70.416, 44.904], ["M6", 75.816, 44.904], ["M6", 81.216, 44.904],
  ["M6", 86.616, 44.904], ["M6", 92.016, 44.904], ["M6", 97.416, 44.904], ["M6", 102.816, 44.904],
  ["M6", 108.216, 44.904], ["M6", 113.616, 44.904], ["M6", 0.244, 53.584], ["M6", 5.616, 53.584],
  ["M6", 11.016, 53.584], ["M6", 16.416, 53.584], ["M6", 21.816, 53.584], ["M6", 27.216, 53.584],
  ["M6", 32.616, 53.584], ["M6", 38.016, 53.584], ["M6", 43.416, 53.584], ["M6", 48.816, 53.584],
  ["M6", 54.216, 53.584], ["M6", 59.616, 53.584], ["M6", 65.016, 53.584], ["M6", 70.416, 53.584],
  ["M6", 75.816, 53.584], ["M6", 81.216, 53.584], ["M6", 86.616, 53.584], ["M6", 92.016, 53.584],
  ["M6", 97.416, 53.584], ["M6", 102.816, 53.584], ["M6", 108.216, 53.584], ["M6", 113.616, 53.584],
  ["M6", 0.244, 64.68], ["M6", 5.616, 64.68], ["M6", 11.016, 64.68], ["M6", 16.416, 64.68],
  ["M6", 21.816, 64.68], ["M6", 27.216, 64.68], ["M6", 32.616, 64.68], ["M6", 38.016, 64.68],
  ["M6", 43.416, 64.68], ["M6", 48.816, 64.68], ["M6", 54.216, 64.68], ["M6", 59.616, 64.68],
  ["M6", 65.016, 64.68], ["M6", 70.416, 64.68], ["M6", 75.816, 64.68], ["M6", 81.216, 64.68],
  ["M6", 86.616, 64.68], ["M6", 92.016, 64.68], ["M6", 97.416, 64.68], ["M6", 102.816, 64.68],
  ["M6", 108.216, 64.68], ["M6", 113.616, 64.68], ["M6", 0.244, 73.36], ["M6", 5.616, 73.36],
  ["M6", 11.016, 73.36], ["M6", 16.416, 73.36], ["M6", 21.816, 73.36], ["M6", 27.216, 73.36],
  ["M6", 32.616, 73.36], ["M6", 38.016, 73.36], ["M6", 43.416, 73.36], ["M6", 48.816, 73.36],
  ["M6", 54.216, 73.36], ["M6", 59.616, 73.36], ["M6", 65.016, 73.36], ["M6", 70.416, 73.36],
  ["M6", 75.816, 73.36], ["M6", 81.216, 73.36], ["M6", 86.616, 73.36], ["M6", 92.016, 73.36],
  ["M6", 97.416, 73.36], ["M6", 102.816, 73.36], ["M6", 108.216, 73.36], ["M6", 113.616, 73.36],
  ["M6", 0.244, 84.456], ["M6", 5.616, 84.456], ["M6", 11.016, 84.456], ["M6", 16.416, 84.456],
  ["M6", 21.816, 84.456], ["M6", 27.216, 84.456], ["M6", 32.616, 84.456], ["M6", 38.016, 84.456],
  ["M6", 43.416, 84.456], ["M6", 48.816, 84.456], ["M6", 54.216, 84.456], ["M6", 59.616, 84.456],
  ["M6", 65.016, 84.456], ["M6", 70.416, 84.456], ["M6", 75.816, 84.456], ["M6", 81.216, 84.456],
  ["M6", 86.616, 84.456], ["M6", 92.016, 84.456], ["M6", 97.416, 84.456], ["M6", 102.816, 84.456],
  ["M6", 108.216, 84.456], ["M6", 113.616, 84.456], ["M6", 0.244, 93.136], ["M6", 5.616, 93.136],
  ["M6", 11.016, 93.136], ["M6", 16.416, 93.136], ["M6", 21.816, 93.136], ["M6", 27.216, 93.136],
  ["M6", 32.616, 93.136], ["M6", 38.016, 93.136], ["M6", 43.416, 93.136], ["M6", 48.816, 93.136],
  ["M6", 54.216, 93.136], ["M6", 59.616, 93.136], ["M6", 65.016, 93.136], ["M6", 70.416, 93.136],
  ["M6", 75.816, 93.136], ["M6", 81.216, 93.136], ["M6", 86.616, 93.136], ["M6", 92.016, 93.136],
  ["M6", 97.416, 93.136], ["M6", 102.816, 93.136], ["M6", 108.216, 93.136], ["M6", 113.616, 93.136],
  ["M6", 0.244, 104.232], ["M6", 5.616, 104.232], ["M6", 11.016, 104.232], ["M6", 16.416, 104.232],
  ["M6", 21.816, 104.232], ["M6", 27.216, 104.232], ["M6", 32.616, 104.232], ["M6", 38.016, 104.232],
  ["M6", 43.416, 104.232], ["M6", 48.816, 104.232], ["M6", 54.216, 104.232], ["M6", 59.616, 104.232],
  ["M6", 65.016, 104.232], ["M6", 70.416, 104.232], ["M6", 75.816, 104.232], ["M6", 81.216, 104.232],
  ["M6", 86.616, 104.232], ["M6", 92.016, 104.232], ["M6", 97.416, 104.232], ["M6", 102.816, 104.232],
  ["M6", 108.216, 104.232], ["M6", 113.616, 104.232], ["M6", 0.244, 112.912], ["M6", 5.616, 112.912],
  ["M6", 11.016, 112.912], ["M6", 16.416, 112.912], ["M6", 21.816, 112.912], ["M6", 27.216, 112.912],
  ["M6", 32.616, 112.912], ["M6", 38.016, 112.912], ["M6", 43.416, 112.912], ["M6", 48.816, 112.912],
  ["M6", 54.216, 112.912], ["M6", 59.616, 112.912], ["M6", 65.016, 112.912], ["M6", 70.416, 112.912],
  ["M6", 75.816, 112.912], ["M6", 81.216, 112.912], ["M6", 86.616, 112.912], ["M6", 92.016, 112.912],
  ["M6", 97.416, 112.912], ["M6", 102.816, 112.912], ["M6", 108.216, 112.912], ["M6", 113.616, 112.912],
  ["M6", 0.244, 124.008], ["M6", 5.616, 124.008], ["M6", 11.016, 124.008], ["M6", 16.416, 124.008],
  ["M6", 21.816, 124.008], ["M6", 27.216, 124.008], ["M6", 32.616, 124.008], ["M6", 38.016, 124.008],
  ["M6", 43.416, 124.008], ["M6", 48.816, 124.008], ["M6", 54.216, 124.008], ["M6", 59.616, 124.008],
  ["M6", 65.016, 124.008], ["M6", 70.416, 124.008], ["M6", 75.816, 124.008], ["M6", 81.216, 124.008],
  ["M6", 86.616, 124.008], ["M6", 92.016, 124.008], ["M6", 97.416, 124.008], ["M6", 102.816, 124.008],
  ["M6", 108.216, 124.008], ["M6", 113.616, 124.008], ["M6", 0.244, 132.688], ["M6", 5.616, 132.688],
  ["M6", 11.016, 132.688], ["M6", 16.416, 132.688], ["M6", 21.816, 132.688], ["M6", 27.216, 132.688],
  ["M6", 32.616, 132.688], ["M6", 38.016, 132.688], ["M6", 43.416, 132.688], ["M6", 48.816, 132.688],
  ["M6", 54.216, 132.688], ["M6", 59.616, 132.688], ["M6", 65.016, 132.688], ["M6", 70.416, 132.688],
  ["M6", 75.816, 132.688], ["M6", 81.216, 132.688], ["M6", 86.616, 132.688], ["M6", 92.016, 132.688],
  ["M6", 97.416, 132.688], ["M6", 102.816, 132.688], ["M6", 108.216, 132.688], ["M6", 113.616, 132.688],
  ["M6", 0.244, 143.784], ["M6", 5.616, 143.784], ["M6", 11.016, 143.784], ["M6", 16.416, 143.784],
  ["M6", 21.816, 143.784], ["M6", 27.216, 143.784], ["M6", 32.616, 143.784], ["M6", 38.016, 143.784],
  ["M6", 43.416, 143.784], ["M6", 48.816, 143.784], ["M6", 54.216, 143.784], ["M6", 59.616, 143.784],
  ["M6", 65.016, 143.784], ["M6", 70.416, 143.784], ["M6", 75.816, 143.784], ["M6", 81.216, 143.784],
  ["M6", 86.616, 143.784], ["M6", 92.016, 143.784], ["M6", 97.416, 143.784], ["M6", 102.816, 143.784],
  ["M6", 108.216, 143.784], ["M6", 113.616, 143.784], ["M6", 0.244, 152.464], ["M6", 5.616, 152.464],
  ["M6", 11.016, 152.464], ["M6", 16.416, 152.464], ["M6", 21.816, 152.464], ["M6", 27.216, 152.464],
  ["M6", 32.616, 152.464], ["M6", 38.016, 152.464], ["M6", 43.416, 152.464], ["M6", 48.816, 152.464],
  ["M6", 54.216, 152.464], ["M6", 59.616, 152.464], ["M6", 65.016, 152.464], ["M6", 70.416, 152.464],
  ["M6", 75.816, 152.464], ["M6", 81.216, 152.464], ["M6", 86.616, 152.464], ["M6", 92.016, 152.464],
  ["M6", 97.416, 152.464], ["M6", 102.816, 152.464], ["M6", 108.216, 152.464], ["M6", 113.616, 152.464],
  ["M6", 0.244, 163.56], ["M6", 5.616, 163.56], ["M6", 11.016, 163.56], ["M6", 16.416, 163.56],
  ["M6", 21.816, 163.56], ["M6", 27.216, 163.56], ["M6", 32.616, 163.56], ["M6", 38.016, 163.56],
  ["M6", 43.416, 163.56], ["M6", 48.816, 163.56], ["M6", 54.216, 163.56], ["M6", 59.616, 163.56],
  ["M6", 65.016, 163.56], ["M6", 70.416, 163.56], ["M6", 75.816, 163.56], ["M6", 81.216, 163.56],
  ["M6", 86.616, 163.56], ["M6", 92.016, 163.56], ["M6", 97.416, 163.56], ["M6", 102.816, 163.56],
  ["M6", 108.216, 163.56], ["M6", 113.616, 163.56], ["M6", 0.244, 172.24], ["M6", 5.616, 172.24],
  ["M6", 11.016, 172.24], ["M6", 16.416, 172.24], ["M6", 21.816, 172.24], ["M6", 27.216, 172.24],
  ["M6", 32.616, 172.24], ["M6", 38.016, 172.24], ["M6", 43.416, 172.24], ["M6", 48.816, 172.24],
  ["M6", 54.216, 172.24], ["M6", 59.616, 172.24], ["M6", 65.016, 172.24], ["M6", 70.416, 172.24],
  ["M6", 75.816, 172.24], ["M6", 81.216, 172.24], ["M6", 86.616, 172.24], ["M6", 92.016, 172.24],
  ["M6", 97.416, 172.24], ["M6", 102.816, 172.24], ["M6", 108.216, 172.24], ["M6", 113.616, 172.24],
  ["M6", 0.244, 183.336], ["M6", 5.616, 183.336], ["M6", 11.016, 183.336], ["M6", 16.416, 183.336],
  ["M6", 21.816, 183.336], ["M6", 27.216, 183.336], ["M6", 32.616, 183.336], ["M6", 38.016, 183.336],
  ["M6", 43.416, 183.336], ["M6", 48.816, 183.336], ["M6", 54.216, 183.336], ["M6", 59.616, 183.336],
  ["M6", 65.016, 183.336], ["M6", 70.416, 183.336], ["M6", 75.816, 183.336], ["M6", 81.216, 183.336],
  ["M6", 86.616, 183.336], ["M6", 92.016, 183.336], ["M6", 97.416, 183.336], ["M6", 102.816, 183.336],
  ["M6", 108.216, 183.336], ["M6", 113.616, 183.336], ["M6", 0.244, 192.016], ["M6", 5.616, 192.016],
  ["M6", 11.016, 192.016], ["M6", 16.416, 192.016], ["M6", 21.816, 192.016], ["M6", 27.216, 192.016],
  ["M6", 32.616, 192.016], ["M6", 38.016, 192.016], ["M6", 43.416, 192.016], ["M6", 48.816, 192.016],
  ["M6", 54.216, 192.016], ["M6", 59.616, 192.016], ["M6", 65.016, 192.016], ["M6", 70.416, 192.016],
  ["M6", 75.816, 192.016], ["M6", 81.216, 192.016], ["M6", 86.616, 192.016], ["M6", 92.016, 192.016],
  ["M6", 97.416, 192.016], ["M6", 102.816, 192.016], ["M6", 108.216, 192.016], ["M6", 113.616, 192.016],
]
