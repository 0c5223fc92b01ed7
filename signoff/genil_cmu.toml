include = "signoff/genil_cmu.limits.toml"
design = "designs/genil_cmu.json"

[files]
synth = "build/flow/genil_cmu/synth.v"
def = "build/flow/genil_cmu/final.def"
gds = "build/flow/genil_cmu/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/genil_cmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genil_cmu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/genil_cmu_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/genil_cmu_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/genil_cmu_tap.sdc"]

# SHIFT BUDGETS
# The tester strobes scan pins and TDO late in the 10 ns shift cycle, which leaves room for a
# chain that ends in a lockup latch opening at the falling edge. The functional ports keep their
# own budgets against the shift clock.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "port_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "thr_*"
modes = ["shift"]
input_ns = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# SCAN PINS OUTSIDE SHIFT
# They carry no data outside shift and take a nominal tenth of the core period.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.071]
output_ns = [0.0, 0.071]

# MACROS
[[macro]]
name = "cmu_partition"
lef = "build/flow/cmu_partition/cmu_partition.lef"
gds = "build/flow/cmu_partition/final.gds"
lib = { slow = "build/flow/cmu_partition/cmu_partition_ss.lib", typical = "build/flow/cmu_partition/cmu_partition_tt.lib", fast = "build/flow/cmu_partition/cmu_partition_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

# RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "outside pins, each asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP controller asynchronously, and TMS is held high while trst_n is released, so every TAP flop stays in Test-Logic-Reset whichever edge sees the release. The rest of the tck logic uses the synchronized reset"

# SCAN PATHS OUTSIDE SHIFT
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture", "mbist", "tap"]
reason = "outside shift each partition chain's first flop takes D, since scan_en is 0, so nothing crosses from the scan pins; the routed netlist is proved equal to the RTL with scan_en at 0, and the RTL reads no scan input"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*_end"]
to = ["scan_out"]
modes = ["func", "capture", "mbist", "tap"]
reason = "a chain's end latch drives only its scan_out, which the tester strobes in shift alone, where one tester clock drives tck and clk_core"

# REGISTER CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.ring_req", "u_crossing.core_ack"]
reason = "four-phase request and acknowledge, each level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage", "u_ring_reset.stage"]
reason = "each side of the register crossing sees the other side's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.ring_write", "u_crossing.ring_addr", "u_crossing.ring_wdata"]
reason = "held while the request is high and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.core_status", "u_crossing.core_rdata"]
reason = "held while the acknowledge is high and taken by the ring side only after the synchronized acknowledge"

# MEMORY BIST CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start"]
reason = "BIST start is a level from a test-port register, synchronized into clk_core ahead of the edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_done"]
reason = "BIST done is a level, synchronized into tck"

[[crossing]]
scheme = "qualified"
from = ["u_bist.bist_fail"]
reason = "the fail flags are held once done is set, and the status register takes them only with the synchronized done"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = [
  "thr_data[62]", "thr_data[63]", "thr_data[64]", "thr_data[65]", "thr_data[66]", "thr_data[67]",
  "thr_data[68]", "thr_data[69]", "thr_data[70]", "thr_data[71]", "thr_data[72]", "thr_data[73]",
  "thr_data[74]", "thr_data[75]", "thr_data[76]", "thr_data[77]", "thr_data[78]", "thr_data[79]",
  "thr_data[80]", "thr_data[81]", "thr_data[82]", "thr_data[83]", "thr_data[84]", "thr_data[85]",
  "thr_data[86]", "thr_data[87]", "thr_data[88]", "thr_data[89]", "thr_data[90]", "thr_data[91]",
  "thr_data[92]", "thr_data[93]", "thr_data[94]", "thr_data[95]", "thr_data[96]", "thr_data[97]",
  "thr_data[98]", "thr_data[99]", "thr_data[100]", "thr_data[101]", "thr_data[102]",
  "thr_data[103]", "thr_data[104]", "thr_data[105]", "thr_data[106]", "thr_data[107]",
  "thr_data[108]", "thr_data[109]", "thr_data[110]", "thr_data[111]", "thr_data[112]",
  "thr_data[113]", "thr_data[114]", "thr_data[115]", "thr_data[116]", "thr_data[117]",
  "thr_data[118]", "thr_data[119]", "thr_data[120]", "thr_data[121]", "thr_data[122]",
  "thr_data[123]", "thr_data[124]", "thr_data[125]", "thr_data[126]", "thr_data[127]"
]
reason = "the throttle message uses bits 61 to 0 of the 128-bit stream and drives bits 127 to 62 at 0, as the interface specification's message format states"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a top chain takes a lockup latch at each change of clock domain"

[power]
# The heavier of the two workloads that the specification names is all 43 memories under BIST:
# the partition drew 119.8 mW in the BIST run against 105.5 mW under sustained traffic. The
# window is the BIST run itself, from the start's Update-DR to done.
mode = "mbist"
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
# Written by 'make power-sources' (flow/bumps.py) from build/flow/genil_cmu/final.def:
# each bump sits where the rail's M9 and M8 straps cross, and feeds the M9 strap at points
# 2 um apart under its 16 um pad.
sources.VDD = [
  ["M9", 37.5, 29.5], ["M9", 37.5, 31.5], ["M9", 37.5, 33.5], ["M9", 37.5, 35.5],
  ["M9", 37.5, 37.5], ["M9", 37.5, 39.5], ["M9", 37.5, 41.5], ["M9", 37.5, 43.5],
  ["M9", 37.5, 45.5], ["M9", 87.5, 29.5], ["M9", 87.5, 31.5], ["M9", 87.5, 33.5],
  ["M9", 87.5, 35.5], ["M9", 87.5, 37.5], ["M9", 87.5, 39.5], ["M9", 87.5, 41.5],
  ["M9", 87.5, 43.5], ["M9", 87.5, 45.5], ["M9", 137.5, 29.5], ["M9", 137.5, 31.5],
  ["M9", 137.5, 33.5], ["M9", 137.5, 35.5], ["M9", 137.5, 37.5], ["M9", 137.5, 39.5],
  ["M9", 137.5, 41.5], ["M9", 137.5, 43.5], ["M9", 137.5, 45.5], ["M9", 187.5, 29.5],
  ["M9", 187.5, 31.5], ["M9", 187.5, 33.5], ["M9", 187.5, 35.5], ["M9", 187.5, 37.5],
  ["M9", 187.5, 39.5], ["M9", 187.5, 41.5], ["M9", 187.5, 43.5], ["M9", 187.5, 45.5],
  ["M9", 237.5, 29.5], ["M9", 237.5, 31.5], ["M9", 237.5, 33.5], ["M9", 237.5, 35.5],
  ["M9", 237.5, 37.5], ["M9", 237.5, 39.5], ["M9", 237.5, 41.5], ["M9", 237.5, 43.5],
  ["M9", 237.5, 45.5], ["M9", 287.5, 29.5], ["M9", 287.5, 31.5], ["M9", 287.5, 33.5],
  ["M9", 287.5, 35.5], ["M9", 287.5, 37.5], ["M9", 287.5, 39.5], ["M9", 287.5, 41.5],
  ["M9", 287.5, 43.5], ["M9", 287.5, 45.5], ["M9", 37.5, 79.5], ["M9", 37.5, 81.5],
  ["M9", 37.5, 83.5], ["M9", 37.5, 85.5], ["M9", 37.5, 87.5], ["M9", 37.5, 89.5],
  ["M9", 37.5, 91.5], ["M9", 37.5, 93.5], ["M9", 37.5, 95.5], ["M9", 87.5, 79.5],
  ["M9", 87.5, 81.5], ["M9", 87.5, 83.5], ["M9", 87.5, 85.5], ["M9", 87.5, 87.5],
  ["M9", 87.5, 89.5], ["M9", 87.5, 91.5], ["M9", 87.5, 93.5], ["M9", 87.5, 95.5],
  ["M9", 137.5, 79.5], ["M9", 137.5, 81.5], ["M9", 137.5, 83.5], ["M9", 137.5, 85.5],
  ["M9", 137.5, 87.5], ["M9", 137.5, 89.5], ["M9", 137.5, 91.5], ["M9", 137.5, 93.5],
  ["M9", 137.5, 95.5], ["M9", 187.5, 79.5], ["M9", 187.5, 81.5], ["M9", 187.5, 83.5],
  ["M9", 187.5, 85.5], ["M9", 187.5, 87.5], ["M9", 187.5, 89.5], ["M9", 187.5, 91.5],
  ["M9", 187.5, 93.5], ["M9", 187.5, 95.5], ["M9", 237.5, 79.5], ["M9", 237.5, 81.5],
  ["M9", 237.5, 83.5], ["M9", 237.5, 85.5], ["M9", 237.5, 87.5], ["M9", 237.5, 89.5],
  ["M9", 237.5, 91.5], ["M9", 237.5, 93.5], ["M9", 237.5, 95.5], ["M9", 287.5, 79.5],
  ["M9", 287.5, 81.5], ["M9", 287.5, 83.5], ["M9", 287.5, 85.5], ["M9", 287.5, 87.5],
  ["M9", 287.5, 89.5], ["M9", 287.5, 91.5], ["M9", 287.5, 93.5], ["M9", 287.5, 95.5],
  ["M9", 37.5, 129.5], ["M9", 37.5, 131.5], ["M9", 37.5, 133.5], ["M9", 37.5, 135.5],
  ["M9", 37.5, 137.5], ["M9", 37.5, 139.5], ["M9", 37.5, 141.5], ["M9", 37.5, 143.5],
  ["M9", 37.5, 145.5], ["M9", 87.5, 129.5], ["M9", 87.5, 131.5], ["M9", 87.5, 133.5],
  ["M9", 87.5, 135.5], ["M9", 87.5, 137.5], ["M9", 87.5, 139.5], ["M9", 87.5, 141.5],
  ["M9", 87.5, 143.5], ["M9", 87.5, 145.5], ["M9", 137.5, 129.5], ["M9", 137.5, 131.5],
  ["M9", 137.5, 133.5], ["M9", 137.5, 135.5], ["M9", 137.5, 137.5], ["M9", 137.5, 139.5],
  ["M9", 137.5, 141.5], ["M9", 137.5, 143.5], ["M9", 137.5, 145.5], ["M9", 187.5, 129.5],
  ["M9", 187.5, 131.5], ["M9", 187.5, 133.5], ["M9", 187.5, 135.5], ["M9", 187.5, 137.5],
  ["M9", 187.5, 139.5], ["M9", 187.5, 141.5], ["M9", 187.5, 143.5], ["M9", 187.5, 145.5],
  ["M9", 237.5, 129.5], ["M9", 237.5, 131.5], ["M9", 237.5, 133.5], ["M9", 237.5, 135.5],
  ["M9", 237.5, 137.5], ["M9", 237.5, 139.5], ["M9", 237.5, 141.5], ["M9", 237.5, 143.5],
  ["M9", 237.5, 145.5], ["M9", 287.5, 129.5], ["M9", 287.5, 131.5], ["M9", 287.5, 133.5],
  ["M9", 287.5, 135.5], ["M9", 287.5, 137.5], ["M9", 287.5, 139.5], ["M9", 287.5, 141.5],
  ["M9", 287.5, 143.5], ["M9", 287.5, 145.5], ["M9", 37.5, 179.5], ["M9", 37.5, 181.5],
  ["M9", 37.5, 183.5], ["M9", 37.5, 185.5], ["M9", 37.5, 187.5], ["M9", 37.5, 189.5],
  ["M9", 37.5, 191.5], ["M9", 37.5, 193.5], ["M9", 37.5, 195.5], ["M9", 87.5, 179.5],
  ["M9", 87.5, 181.5], ["M9", 87.5, 183.5], ["M9", 87.5, 185.5], ["M9", 87.5, 187.5],
  ["M9", 87.5, 189.5], ["M9", 87.5, 191.5], ["M9", 87.5, 193.5], ["M9", 87.5, 195.5],
  ["M9", 137.5, 179.5], ["M9", 137.5, 181.5], ["M9", 137.5, 183.5], ["M9", 137.5, 185.5],
  ["M9", 137.5, 187.5], ["M9", 137.5, 189.5], ["M9", 137.5, 191.5], ["M9", 137.5, 193.5],
  ["M9", 137.5, 195.5], ["M9", 187.5, 179.5], ["M9", 187.5, 181.5], ["M9", 187.5, 183.5],
  ["M9", 187.5, 185.5], ["M9", 187.5, 187.5], ["M9", 187.5, 189.5], ["M9", 187.5, 191.5],
  ["M9", 187.5, 193.5], ["M9", 187.5, 195.5], ["M9", 237.5, 179.5], ["M9", 237.5, 181.5],
  ["M9", 237.5, 183.5], ["M9", 237.5, 185.5], ["M9", 237.5, 187.5], ["M9", 237.5, 189.5],
  ["M9", 237.5, 191.5], ["M9", 237.5, 193.5], ["M9", 237.5, 195.5], ["M9", 287.5, 179.5],
  ["M9", 287.5, 181.5], ["M9", 287.5, 183.5], ["M9", 287.5, 185.5], ["M9", 287.5, 187.5],
  ["M9", 287.5, 189.5], ["M9", 287.5, 191.5], ["M9", 287.5, 193.5], ["M9", 287.5, 195.5],
  ["M9", 37.5, 229.5], ["M9", 37.5, 231.5], ["M9", 37.5, 233.5], ["M9", 37.5, 235.5],
  ["M9", 37.5, 237.5], ["M9", 37.5, 239.5], ["M9", 37.5, 241.5], ["M9", 37.5, 243.5],
  ["M9", 37.5, 245.5], ["M9", 87.5, 229.5], ["M9", 87.5, 231.5], ["M9", 87.5, 233.5],
  ["M9", 87.5, 235.5], ["M9", 87.5, 237.5], ["M9", 87.5, 239.5], ["M9", 87.5, 241.5],
  ["M9", 87.5, 243.5], ["M9", 87.5, 245.5], ["M9", 137.5, 229.5], ["M9", 137.5, 231.5],
  ["M9", 137.5, 233.5], ["M9", 137.5, 235.5], ["M9", 137.5, 237.5], ["M9", 137.5, 239.5],
  ["M9", 137.5, 241.5], ["M9", 137.5, 243.5], ["M9", 137.5, 245.5], ["M9", 187.5, 229.5],
  ["M9", 187.5, 231.5], ["M9", 187.5, 233.5], ["M9", 187.5, 235.5], ["M9", 187.5, 237.5],
  ["M9", 187.5, 239.5], ["M9", 187.5, 241.5], ["M9", 187.5, 243.5], ["M9", 187.5, 245.5],
  ["M9", 237.5, 229.5], ["M9", 237.5, 231.5], ["M9", 237.5, 233.5], ["M9", 237.5, 235.5],
  ["M9", 237.5, 237.5], ["M9", 237.5, 239.5], ["M9", 237.5, 241.5], ["M9", 237.5, 243.5],
  ["M9", 237.5, 245.5], ["M9", 287.5, 229.5], ["M9", 287.5, 231.5], ["M9", 287.5, 233.5],
  ["M9", 287.5, 235.5], ["M9", 287.5, 237.5], ["M9", 287.5, 239.5], ["M9", 287.5, 241.5],
  ["M9", 287.5, 243.5], ["M9", 287.5, 245.5], ["M9", 37.5, 279.5], ["M9", 37.5, 281.5],
  ["M9", 37.5, 283.5], ["M9", 37.5, 285.5], ["M9", 37.5, 287.5], ["M9", 37.5, 289.5],
  ["M9", 37.5, 291.5], ["M9", 37.5, 293.5], ["M9", 37.5, 295.5], ["M9", 87.5, 279.5],
  ["M9", 87.5, 281.5], ["M9", 87.5, 283.5], ["M9", 87.5, 285.5], ["M9", 87.5, 287.5],
  ["M9", 87.5, 289.5], ["M9", 87.5, 291.5], ["M9", 87.5, 293.5], ["M9", 87.5, 295.5],
  ["M9", 137.5, 279.5], ["M9", 137.5, 281.5], ["M9", 137.5, 283.5], ["M9", 137.5, 285.5],
  ["M9", 137.5, 287.5], ["M9", 137.5, 289.5], ["M9", 137.5, 291.5], ["M9", 137.5, 293.5],
  ["M9", 137.5, 295.5], ["M9", 187.5, 279.5], ["M9", 187.5, 281.5], ["M9", 187.5, 283.5],
  ["M9", 187.5, 285.5], ["M9", 187.5, 287.5], ["M9", 187.5, 289.5], ["M9", 187.5, 291.5],
  ["M9", 187.5, 293.5], ["M9", 187.5, 295.5], ["M9", 237.5, 279.5], ["M9", 237.5, 281.5],
  ["M9", 237.5, 283.5], ["M9", 237.5, 285.5], ["M9", 237.5, 287.5], ["M9", 237.5, 289.5],
  ["M9", 237.5, 291.5], ["M9", 237.5, 293.5], ["M9", 237.5, 295.5], ["M9", 287.5, 279.5],
  ["M9", 287.5, 281.5], ["M9", 287.5, 283.5], ["M9", 287.5, 285.5], ["M9", 287.5, 287.5],
  ["M9", 287.5, 289.5], ["M9", 287.5, 291.5], ["M9", 287.5, 293.5], ["M9", 287.5, 295.5],
  ["M9", 37.5, 329.5], ["M9", 37.5, 331.5], ["M9", 37.5, 333.5], ["M9", 37.5, 335.5],
  ["M9", 37.5, 337.5], ["M9", 37.5, 339.5], ["M9", 37.5, 341.5], ["M9", 37.5, 343.5],
  ["M9", 37.5, 345.5], ["M9", 87.5, 329.5], ["M9", 87.5, 331.5], ["M9", 87.5, 333.5],
  ["M9", 87.5, 335.5], ["M9", 87.5, 337.5], ["M9", 87.5, 339.5], ["M9", 87.5, 341.5],
  ["M9", 87.5, 343.5], ["M9", 87.5, 345.5], ["M9", 137.5, 329.5], ["M9", 137.5, 331.5],
  ["M9", 137.5, 333.5], ["M9", 137.5, 335.5], ["M9", 137.5, 337.5], ["M9", 137.5, 339.5],
  ["M9", 137.5, 341.5], ["M9", 137.5, 343.5], ["M9", 137.5, 345.5], ["M9", 187.5, 329.5],
  ["M9", 187.5, 331.5], ["M9", 187.5, 333.5], ["M9", 187.5, 335.5], ["M9", 187.5, 337.5],
  ["M9", 187.5, 339.5], ["M9", 187.5, 341.5], ["M9", 187.5, 343.5], ["M9", 187.5, 345.5],
  ["M9", 237.5, 329.5], ["M9", 237.5, 331.5], ["M9", 237.5, 333.5], ["M9", 237.5, 335.5],
  ["M9", 237.5, 337.5], ["M9", 237.5, 339.5], ["M9", 237.5, 341.5], ["M9", 237.5, 343.5],
  ["M9", 237.5, 345.5], ["M9", 287.5, 329.5], ["M9", 287.5, 331.5], ["M9", 287.5, 333.5],
  ["M9", 287.5, 335.5], ["M9", 287.5, 337.5], ["M9", 287.5, 339.5], ["M9", 287.5, 341.5],
  ["M9", 287.5, 343.5], ["M9", 287.5, 345.5], ["M9", 37.5, 379.5], ["M9", 37.5, 381.5],
  ["M9", 37.5, 383.5], ["M9", 37.5, 385.5], ["M9", 37.5, 387.5], ["M9", 37.5, 389.5],
  ["M9", 37.5, 391.5], ["M9", 37.5, 393.5], ["M9", 37.5, 395.5], ["M9", 87.5, 379.5],
  ["M9", 87.5, 381.5], ["M9", 87.5, 383.5], ["M9", 87.5, 385.5], ["M9", 87.5, 387.5],
  ["M9", 87.5, 389.5], ["M9", 87.5, 391.5], ["M9", 87.5, 393.5], ["M9", 87.5, 395.5],
  ["M9", 137.5, 379.5], ["M9", 137.5, 381.5], ["M9", 137.5, 383.5], ["M9", 137.5, 385.5],
  ["M9", 137.5, 387.5], ["M9", 137.5, 389.5], ["M9", 137.5, 391.5], ["M9", 137.5, 393.5],
  ["M9", 137.5, 395.5], ["M9", 187.5, 379.5], ["M9", 187.5, 381.5], ["M9", 187.5, 383.5],
  ["M9", 187.5, 385.5], ["M9", 187.5, 387.5], ["M9", 187.5, 389.5], ["M9", 187.5, 391.5],
  ["M9", 187.5, 393.5], ["M9", 187.5, 395.5], ["M9", 237.5, 379.5], ["M9", 237.5, 381.5],
  ["M9", 237.5, 383.5], ["M9", 237.5, 385.5], ["M9", 237.5, 387.5], ["M9", 237.5, 389.5],
  ["M9", 237.5, 391.5], ["M9", 237.5, 393.5], ["M9", 237.5, 395.5], ["M9", 287.5, 379.5],
  ["M9", 287.5, 381.5], ["M9", 287.5, 383.5], ["M9", 287.5, 385.5], ["M9", 287.5, 387.5],
  ["M9", 287.5, 389.5], ["M9", 287.5, 391.5], ["M9", 287.5, 393.5], ["M9", 287.5, 395.5],
]
sources.VSS = [
  ["M9", 12.5, 4.5], ["M9", 12.5, 6.5], ["M9", 12.5, 8.5], ["M9", 12.5, 10.5],
  ["M9", 12.5, 12.5], ["M9", 12.5, 14.5], ["M9", 12.5, 16.5], ["M9", 12.5, 18.5],
  ["M9", 12.5, 20.5], ["M9", 62.5, 4.5], ["M9", 62.5, 6.5], ["M9", 62.5, 8.5],
  ["M9", 62.5, 10.5], ["M9", 62.5, 12.5], ["M9", 62.5, 14.5], ["M9", 62.5, 16.5],
  ["M9", 62.5, 18.5], ["M9", 62.5, 20.5], ["M9", 112.5, 4.5], ["M9", 112.5, 6.5],
  ["M9", 112.5, 8.5], ["M9", 112.5, 10.5], ["M9", 112.5, 12.5], ["M9", 112.5, 14.5],
  ["M9", 112.5, 16.5], ["M9", 112.5, 18.5], ["M9", 112.5, 20.5], ["M9", 162.5, 4.5],
  ["M9", 162.5, 6.5], ["M9", 162.5, 8.5], ["M9", 162.5, 10.5], ["M9", 162.5, 12.5],
  ["M9", 162.5, 14.5], ["M9", 162.5, 16.5], ["M9", 162.5, 18.5], ["M9", 162.5, 20.5],
  ["M9", 212.5, 4.5], ["M9", 212.5, 6.5], ["M9", 212.5, 8.5], ["M9", 212.5, 10.5],
  ["M9", 212.5, 12.5], ["M9", 212.5, 14.5], ["M9", 212.5, 16.5], ["M9", 212.5, 18.5],
  ["M9", 212.5, 20.5], ["M9", 262.5, 4.5], ["M9", 262.5, 6.5], ["M9", 262.5, 8.5],
  ["M9", 262.5, 10.5], ["M9", 262.5, 12.5], ["M9", 262.5, 14.5], ["M9", 262.5, 16.5],
  ["M9", 262.5, 18.5], ["M9", 262.5, 20.5], ["M9", 312.5, 4.5], ["M9", 312.5, 6.5],
  ["M9", 312.5, 8.5], ["M9", 312.5, 10.5], ["M9", 312.5, 12.5], ["M9", 312.5, 14.5],
  ["M9", 312.5, 16.5], ["M9", 312.5, 18.5], ["M9", 312.5, 20.5], ["M9", 12.5, 54.5],
  ["M9", 12.5, 56.5], ["M9", 12.5, 58.5], ["M9", 12.5, 60.5], ["M9", 12.5, 62.5],
  ["M9", 12.5, 64.5], ["M9", 12.5, 66.5], ["M9", 12.5, 68.5], ["M9", 12.5, 70.5],
  ["M9", 62.5, 54.5], ["M9", 62.5, 56.5], ["M9", 62.5, 58.5], ["M9", 62.5, 60.5],
  ["M9", 62.5, 62.5], ["M9", 62.5, 64.5], ["M9", 62.5, 66.5], ["M9", 62.5, 68.5],
  ["M9", 62.5, 70.5], ["M9", 112.5, 54.5], ["M9", 112.5, 56.5], ["M9", 112.5, 58.5],
  ["M9", 112.5, 60.5], ["M9", 112.5, 62.5], ["M9", 112.5, 64.5], ["M9", 112.5, 66.5],
  ["M9", 112.5, 68.5], ["M9", 112.5, 70.5], ["M9", 162.5, 54.5], ["M9", 162.5, 56.5],
  ["M9", 162.5, 58.5], ["M9", 162.5, 60.5], ["M9", 162.5, 62.5], ["M9", 162.5, 64.5],
  ["M9", 162.5, 66.5], ["M9", 162.5, 68.5], ["M9", 162.5, 70.5], ["M9", 212.5, 54.5],
  ["M9", 212.5, 56.5], ["M9", 212.5, 58.5], ["M9", 212.5, 60.5], ["M9", 212.5, 62.5],
  ["M9", 212.5, 64.5], ["M9", 212.5, 66.5], ["M9", 212.5, 68.5], ["M9", 212.5, 70.5],
  ["M9", 262.5, 54.5], ["M9", 262.5, 56.5], ["M9", 262.5, 58.5], ["M9", 262.5, 60.5],
  ["M9", 262.5, 62.5], ["M9", 262.5, 64.5], ["M9", 262.5, 66.5], ["M9", 262.5, 68.5],
  ["M9", 262.5, 70.5], ["M9", 312.5, 54.5], ["M9", 312.5, 56.5], ["M9", 312.5, 58.5],
  ["M9", 312.5, 60.5], ["M9", 312.5, 62.5], ["M9", 312.5, 64.5], ["M9", 312.5, 66.5],
  ["M9", 312.5, 68.5], ["M9", 312.5, 70.5], ["M9", 12.5, 104.5], ["M9", 12.5, 106.5],
  ["M9", 12.5, 108.5], ["M9", 12.5, 110.5], ["M9", 12.5, 112.5], ["M9", 12.5, 114.5],
  ["M9", 12.5, 116.5], ["M9", 12.5, 118.5], ["M9", 12.5, 120.5], ["M9", 62.5, 104.5],
  ["M9", 62.5, 106.5], ["M9", 62.5, 108.5], ["M9", 62.5, 110.5], ["M9", 62.5, 112.5],
  ["M9", 62.5, 114.5], ["M9", 62.5, 116.5], ["M9", 62.5, 118.5], ["M9", 62.5, 120.5],
  ["M9", 112.5, 104.5], ["M9", 112.5, 106.5], ["M9", 112.5, 108.5], ["M9", 112.5, 110.5],
  ["M9", 112.5, 112.5], ["M9", 112.5, 114.5], ["M9", 112.5, 116.5], ["M9", 112.5, 118.5],
  ["M9", 112.5, 120.5], ["M9", 162.5, 104.5], ["M9", 162.5, 106.5], ["M9", 162.5, 108.5],
  ["M9", 162.5, 110.5], ["M9", 162.5, 112.5], ["M9", 162.5, 114.5], ["M9", 162.5, 116.5],
  ["M9", 162.5, 118.5], ["M9", 162.5, 120.5], ["M9", 212.5, 104.5], ["M9", 212.5, 106.5],
  ["M9", 212.5, 108.5], ["M9", 212.5, 110.5], ["M9", 212.5, 112.5], ["M9", 212.5, 114.5],
  ["M9", 212.5, 116.5], ["M9", 212.5, 118.5], ["M9", 212.5, 120.5], ["M9", 262.5, 104.5],
  ["M9", 262.5, 106.5], ["M9", 262.5, 108.5], ["M9", 262.5, 110.5], ["M9", 262.5, 112.5],
  ["M9", 262.5, 114.5], ["M9", 262.5, 116.5], ["M9", 262.5, 118.5], ["M9", 262.5, 120.5],
  ["M9", 312.5, 104.5], ["M9", 312.5, 106.5], ["M9", 312.5, 108.5], ["M9", 312.5, 110.5],
  ["M9", 312.5, 112.5], ["M9", 312.5, 114.5], ["M9", 312.5, 116.5], ["M9", 312.5, 118.5],
  ["M9", 312.5, 120.5], ["M9", 12.5, 154.5], ["M9", 12.5, 156.5], ["M9", 12.5, 158.5],
  ["M9", 12.5, 160.5], ["M9", 12.5, 162.5], ["M9", 12.5, 164.5], ["M9", 12.5, 166.5],
  ["M9", 12.5, 168.5], ["M9", 12.5, 170.5], ["M9", 62.5, 154.5], ["M9", 62.5, 156.5],
  ["M9", 62.5, 158.5], ["M9", 62.5, 160.5], ["M9", 62.5, 162.5], ["M9", 62.5, 164.5],
  ["M9", 62.5, 166.5], ["M9", 62.5, 168.5], ["M9", 62.5, 170.5], ["M9", 112.5, 154.5],
  ["M9", 112.5, 156.5], ["M9", 112.5, 158.5], ["M9", 112.5, 160.5], ["M9", 112.5, 162.5],
  ["M9", 112.5, 164.5], ["M9", 112.5, 166.5], ["M9", 112.5, 168.5], ["M9", 112.5, 170.5],
  ["M9", 162.5, 154.5], ["M9", 162.5, 156.5], ["M9", 162.5, 158.5], ["M9", 162.5, 160.5],
  ["M9", 162.5, 162.5], ["M9", 162.5, 164.5], ["M9", 162.5, 166.5], ["M9", 162.5, 168.5],
  ["M9", 162.5, 170.5], ["M9", 212.5, 154.5], ["M9", 212.5, 156.5], ["M9", 212.5, 158.5],
  ["M9", 212.5, 160.5], ["M9", 212.5, 162.5], ["M9", 212.5, 164.5], ["M9", 212.5, 166.5],
  ["M9", 212.5, 168.5], ["M9", 212.5, 170.5], ["M9", 262.5, 154.5], ["M9", 262.5, 156.5],
  ["M9", 262.5, 158.5], ["M9", 262.5, 160.5], ["M9", 262.5, 162.5], ["M9", 262.5, 164.5],
  ["M9", 262.5, 166.5], ["M9", 262.5, 168.5], ["M9", 262.5, 170.5], ["M9", 312.5, 154.5],
  ["M9", 312.5, 156.5], ["M9", 312.5, 158.5], ["M9", 312.5, 160.5], ["M9", 312.5, 162.5],
  ["M9", 312.5, 164.5], ["M9", 312.5, 166.5], ["M9", 312.5, 168.5], ["M9", 312.5, 170.5],
  ["M9", 12.5, 204.5], ["M9", 12.5, 206.5], ["M9", 12.5, 208.5], ["M9", 12.5, 210.5],
  ["M9", 12.5, 212.5], ["M9", 12.5, 214.5], ["M9", 12.5, 216.5], ["M9", 12.5, 218.5],
  ["M9", 12.5, 220.5], ["M9", 62.5, 204.5], ["M9", 62.5, 206.5], ["M9", 62.5, 208.5],
  ["M9", 62.5, 210.5], ["M9", 62.5, 212.5], ["M9", 62.5, 214.5], ["M9", 62.5, 216.5],
  ["M9", 62.5, 218.5], ["M9", 62.5, 220.5], ["M9", 112.5, 204.5], ["M9", 112.5, 206.5],
  ["M9", 112.5, 208.5], ["M9", 112.5, 210.5], ["M9", 112.5, 212.5], ["M9", 112.5, 214.5],
  ["M9", 112.5, 216.5], ["M9", 112.5, 218.5], ["M9", 112.5, 220.5], ["M9", 162.5, 204.5],
  ["M9", 162.5, 206.5], ["M9", 162.5, 208.5], ["M9", 162.5, 210.5], ["M9", 162.5, 212.5],
  ["M9", 162.5, 214.5], ["M9", 162.5, 216.5], ["M9", 162.5, 218.5], ["M9", 162.5, 220.5],
  ["M9", 212.5, 204.5], ["M9", 212.5, 206.5], ["M9", 212.5, 208.5], ["M9", 212.5, 210.5],
  ["M9", 212.5, 212.5], ["M9", 212.5, 214.5], ["M9", 212.5, 216.5], ["M9", 212.5, 218.5],
  ["M9", 212.5, 220.5], ["M9", 262.5, 204.5], ["M9", 262.5, 206.5], ["M9", 262.5, 208.5],
  ["M9", 262.5, 210.5], ["M9", 262.5, 212.5], ["M9", 262.5, 214.5], ["M9", 262.5, 216.5],
  ["M9", 262.5, 218.5], ["M9", 262.5, 220.5], ["M9", 312.5, 204.5], ["M9", 312.5, 206.5],
  ["M9", 312.5, 208.5], ["M9", 312.5, 210.5], ["M9", 312.5, 212.5], ["M9", 312.5, 214.5],
  ["M9", 312.5, 216.5], ["M9", 312.5, 218.5], ["M9", 312.5, 220.5], ["M9", 12.5, 254.5],
  ["M9", 12.5, 256.5], ["M9", 12.5, 258.5], ["M9", 12.5, 260.5], ["M9", 12.5, 262.5],
  ["M9", 12.5, 264.5], ["M9", 12.5, 266.5], ["M9", 12.5, 268.5], ["M9", 12.5, 270.5],
  ["M9", 62.5, 254.5], ["M9", 62.5, 256.5], ["M9", 62.5, 258.5], ["M9", 62.5, 260.5],
  ["M9", 62.5, 262.5], ["M9", 62.5, 264.5], ["M9", 62.5, 266.5], ["M9", 62.5, 268.5],
  ["M9", 62.5, 270.5], ["M9", 112.5, 254.5], ["M9", 112.5, 256.5], ["M9", 112.5, 258.5],
  ["M9", 112.5, 260.5], ["M9", 112.5, 262.5], ["M9", 112.5, 264.5], ["M9", 112.5, 266.5],
  ["M9", 112.5, 268.5], ["M9", 112.5, 270.5], ["M9", 162.5, 254.5], ["M9", 162.5, 256.5],
  ["M9", 162.5, 258.5], ["M9", 162.5, 260.5], ["M9", 162.5, 262.5], ["M9", 162.5, 264.5],
  ["M9", 162.5, 266.5], ["M9", 162.5, 268.5], ["M9", 162.5, 270.5], ["M9", 212.5, 254.5],
  ["M9", 212.5, 256.5], ["M9", 212.5, 258.5], ["M9", 212.5, 260.5], ["M9", 212.5, 262.5],
  ["M9", 212.5, 264.5], ["M9", 212.5, 266.5], ["M9", 212.5, 268.5], ["M9", 212.5, 270.5],
  ["M9", 262.5, 254.5], ["M9", 262.5, 256.5], ["M9", 262.5, 258.5], ["M9", 262.5, 260.5],
  ["M9", 262.5, 262.5], ["M9", 262.5, 264.5], ["M9", 262.5, 266.5], ["M9", 262.5, 268.5],
  ["M9", 262.5, 270.5], ["M9", 312.5, 254.5], ["M9", 312.5, 256.5], ["M9", 312.5, 258.5],
  ["M9", 312.5, 260.5], ["M9", 312.5, 262.5], ["M9", 312.5, 264.5], ["M9", 312.5, 266.5],
  ["M9", 312.5, 268.5], ["M9", 312.5, 270.5], ["M9", 12.5, 304.5], ["M9", 12.5, 306.5],
  ["M9", 12.5, 308.5], ["M9", 12.5, 310.5], ["M9", 12.5, 312.5], ["M9", 12.5, 314.5],
  ["M9", 12.5, 316.5], ["M9", 12.5, 318.5], ["M9", 12.5, 320.5], ["M9", 62.5, 304.5],
  ["M9", 62.5, 306.5], ["M9", 62.5, 308.5], ["M9", 62.5, 310.5], ["M9", 62.5, 312.5],
  ["M9", 62.5, 314.5], ["M9", 62.5, 316.5], ["M9", 62.5, 318.5], ["M9", 62.5, 320.5],
  ["M9", 112.5, 304.5], ["M9", 112.5, 306.5], ["M9", 112.5, 308.5], ["M9", 112.5, 310.5],
  ["M9", 112.5, 312.5], ["M9", 112.5, 314.5], ["M9", 112.5, 316.5], ["M9", 112.5, 318.5],
  ["M9", 112.5, 320.5], ["M9", 162.5, 304.5], ["M9", 162.5, 306.5], ["M9", 162.5, 308.5],
  ["M9", 162.5, 310.5], ["M9", 162.5, 312.5], ["M9", 162.5, 314.5], ["M9", 162.5, 316.5],
  ["M9", 162.5, 318.5], ["M9", 162.5, 320.5], ["M9", 212.5, 304.5], ["M9", 212.5, 306.5],
  ["M9", 212.5, 308.5], ["M9", 212.5, 310.5], ["M9", 212.5, 312.5], ["M9", 212.5, 314.5],
  ["M9", 212.5, 316.5], ["M9", 212.5, 318.5], ["M9", 212.5, 320.5], ["M9", 262.5, 304.5],
  ["M9", 262.5, 306.5], ["M9", 262.5, 308.5], ["M9", 262.5, 310.5], ["M9", 262.5, 312.5],
  ["M9", 262.5, 314.5], ["M9", 262.5, 316.5], ["M9", 262.5, 318.5], ["M9", 262.5, 320.5],
  ["M9", 312.5, 304.5], ["M9", 312.5, 306.5], ["M9", 312.5, 308.5], ["M9", 312.5, 310.5],
  ["M9", 312.5, 312.5], ["M9", 312.5, 314.5], ["M9", 312.5, 316.5], ["M9", 312.5, 318.5],
  ["M9", 312.5, 320.5], ["M9", 12.5, 354.5], ["M9", 12.5, 356.5], ["M9", 12.5, 358.5],
  ["M9", 12.5, 360.5], ["M9", 12.5, 362.5], ["M9", 12.5, 364.5], ["M9", 12.5, 366.5],
  ["M9", 12.5, 368.5], ["M9", 12.5, 370.5], ["M9", 62.5, 354.5], ["M9", 62.5, 356.5],
  ["M9", 62.5, 358.5], ["M9", 62.5, 360.5], ["M9", 62.5, 362.5], ["M9", 62.5, 364.5],
  ["M9", 62.5, 366.5], ["M9", 62.5, 368.5], ["M9", 62.5, 370.5], ["M9", 112.5, 354.5],
  ["M9", 112.5, 356.5], ["M9", 112.5, 358.5], ["M9", 112.5, 360.5], ["M9", 112.5, 362.5],
  ["M9", 112.5, 364.5], ["M9", 112.5, 366.5], ["M9", 112.5, 368.5], ["M9", 112.5, 370.5],
  ["M9", 162.5, 354.5], ["M9", 162.5, 356.5], ["M9", 162.5, 358.5], ["M9", 162.5, 360.5],
  ["M9", 162.5, 362.5], ["M9", 162.5, 364.5], ["M9", 162.5, 366.5], ["M9", 162.5, 368.5],
  ["M9", 162.5, 370.5], ["M9", 212.5, 354.5], ["M9", 212.5, 356.5], ["M9", 212.5, 358.5],
  ["M9", 212.5, 360.5], ["M9", 212.5, 362.5], ["M9", 212.5, 364.5], ["M9", 212.5, 366.5],
  ["M9", 212.5, 368.5], ["M9", 212.5, 370.5], ["M9", 262.5, 354.5], ["M9", 262.5, 356.5],
  ["M9", 262.5, 358.5], ["M9", 262.5, 360.5], ["M9", 262.5, 362.5], ["M9", 262.5, 364.5],
  ["M9", 262.5, 366.5], ["M9", 262.5, 368.5], ["M9", 262.5, 370.5], ["M9", 312.5, 354.5],
  ["M9", 312.5, 356.5], ["M9", 312.5, 358.5], ["M9", 312.5, 360.5], ["M9", 312.5, 362.5],
  ["M9", 312.5, 364.5], ["M9", 312.5, 366.5], ["M9", 312.5, 368.5], ["M9", 312.5, 370.5],
]
