# Release 1.2: the top of release 1.1 with the register crossing's ECO, built by 'make eco'.
name = "genil_cmu"
include = "signoff/genil_cmu.limits.toml"
design = "designs/genil_cmu_eco.json"

[files]
synth = "build/flow/genil_cmu_eco/synth.v"
def = "build/flow/genil_cmu_eco/final.def"
gds = "build/flow/genil_cmu_eco/final.gds"

# ECO
# Compared with the final layout of release 1.1, as make rebuilds it.
[frozen]
start = "build/flow/genil_cmu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_19367_"]
reason = "the OA211 gate that computed the old set term of u_crossing.core_orphan drives nothing after the change, so the ECO removes it rather than leave a dead gate with its inputs on live nets"

# The crossing's change needs one new gate and the nets of the three gates reused in place, and
# leaves the top's worst setup and hold as release 1.1 timed them (+42.2 ps at SS, +6.7 ps at FF).
# The clock net clknet_5_1_0_clk_core is routed again on M6 and M7 with its cells kept in place
# (ECO_CLOCK_NETS in the Makefile), and the router moves the wires of twenty neighbouring nets on
# M4 to M7 to make room for it, so 32 nets change: the crossing's eleven, the clock net and those
# twenty. The faster wire brings the clock of clkbuf_6_2_0_clk_core's branch 2.2 ps earlier, and
# the top's worst setup path, from u_part2 into u_aggregator.count_east[4][4], is captured there:
# setup +40.0 ps at SS, hold still +6.7 ps at FF.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

[[goal]]
figure = "setup_slack_ns"
min = 0.0400

[[goal]]
figure = "hold_slack_ns"
min = 0.0067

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
# The heavier of the two workloads is all 43 memories under BIST, over the cycles in which every
# engine runs: 119.0 mW in the partition and 31.5 mW in the top's own cells, against 113.9 mW and
# 32.8 mW under sustained traffic over its 10,000-cycle all-port phase (power runs of commit
# a75c512 on the layouts of commit 4520da9).
mode = "mbist"
workload = "test=bist"
from_ns = "bist_all_start_ns"
to_ns = "bist_all_end_ns"
# Written by 'make power-sources' (flow/bumps.py) from build/flow/genil_cmu/final.def:
# bumps on one 50 um grid centred on the die, VDD and VSS alternating, each
# feeding its rail's M9 straps under its 16 um pad at points 2 um apart.
sources.VDD = [
  ["M9", 19.764, 20.04], ["M9", 19.764, 22.04], ["M9", 19.764, 24.04], ["M9", 19.764, 26.04],
  ["M9", 19.764, 28.04], ["M9", 19.764, 30.04], ["M9", 19.764, 32.04], ["M9", 19.764, 34.04],
  ["M9", 19.764, 36.04], ["M9", 13.764, 20.04], ["M9", 13.764, 22.04], ["M9", 13.764, 24.04],
  ["M9", 13.764, 26.04], ["M9", 13.764, 28.04], ["M9", 13.764, 30.04], ["M9", 13.764, 32.04],
  ["M9", 13.764, 34.04], ["M9", 13.764, 36.04], ["M9", 121.764, 20.04], ["M9", 121.764, 22.04],
  ["M9", 121.764, 24.04], ["M9", 121.764, 26.04], ["M9", 121.764, 28.04], ["M9", 121.764, 30.04],
  ["M9", 121.764, 32.04], ["M9", 121.764, 34.04], ["M9", 121.764, 36.04], ["M9", 115.764, 20.04],
  ["M9", 115.764, 22.04], ["M9", 115.764, 24.04], ["M9", 115.764, 26.04], ["M9", 115.764, 28.04],
  ["M9", 115.764, 30.04], ["M9", 115.764, 32.04], ["M9", 115.764, 34.04], ["M9", 115.764, 36.04],
  ["M9", 223.764, 20.04], ["M9", 223.764, 22.04], ["M9", 223.764, 24.04], ["M9", 223.764, 26.04],
  ["M9", 223.764, 28.04], ["M9", 223.764, 30.04], ["M9", 223.764, 32.04], ["M9", 223.764, 34.04],
  ["M9", 223.764, 36.04], ["M9", 217.764, 20.04], ["M9", 217.764, 22.04], ["M9", 217.764, 24.04],
  ["M9", 217.764, 26.04], ["M9", 217.764, 28.04], ["M9", 217.764, 30.04], ["M9", 217.764, 32.04],
  ["M9", 217.764, 34.04], ["M9", 217.764, 36.04], ["M9", 211.764, 20.04], ["M9", 211.764, 22.04],
  ["M9", 211.764, 24.04], ["M9", 211.764, 26.04], ["M9", 211.764, 28.04], ["M9", 211.764, 30.04],
  ["M9", 211.764, 32.04], ["M9", 211.764, 34.04], ["M9", 211.764, 36.04], ["M9", 319.764, 20.04],
  ["M9", 319.764, 22.04], ["M9", 319.764, 24.04], ["M9", 319.764, 26.04], ["M9", 319.764, 28.04],
  ["M9", 319.764, 30.04], ["M9", 319.764, 32.04], ["M9", 319.764, 34.04], ["M9", 319.764, 36.04],
  ["M9", 313.764, 20.04], ["M9", 313.764, 22.04], ["M9", 313.764, 24.04], ["M9", 313.764, 26.04],
  ["M9", 313.764, 28.04], ["M9", 313.764, 30.04], ["M9", 313.764, 32.04], ["M9", 313.764, 34.04],
  ["M9", 313.764, 36.04], ["M9", 73.764, 70.04], ["M9", 73.764, 72.04], ["M9", 73.764, 74.04],
  ["M9", 73.764, 76.04], ["M9", 73.764, 78.04], ["M9", 73.764, 80.04], ["M9", 73.764, 82.04],
  ["M9", 73.764, 84.04], ["M9", 73.764, 86.04], ["M9", 67.764, 70.04], ["M9", 67.764, 72.04],
  ["M9", 67.764, 74.04], ["M9", 67.764, 76.04], ["M9", 67.764, 78.04], ["M9", 67.764, 80.04],
  ["M9", 67.764, 82.04], ["M9", 67.764, 84.04], ["M9", 67.764, 86.04], ["M9", 61.764, 70.04],
  ["M9", 61.764, 72.04], ["M9", 61.764, 74.04], ["M9", 61.764, 76.04], ["M9", 61.764, 78.04],
  ["M9", 61.764, 80.04], ["M9", 61.764, 82.04], ["M9", 61.764, 84.04], ["M9", 61.764, 86.04],
  ["M9", 169.764, 70.04], ["M9", 169.764, 72.04], ["M9", 169.764, 74.04], ["M9", 169.764, 76.04],
  ["M9", 169.764, 78.04], ["M9", 169.764, 80.04], ["M9", 169.764, 82.04], ["M9", 169.764, 84.04],
  ["M9", 169.764, 86.04], ["M9", 163.764, 70.04], ["M9", 163.764, 72.04], ["M9", 163.764, 74.04],
  ["M9", 163.764, 76.04], ["M9", 163.764, 78.04], ["M9", 163.764, 80.04], ["M9", 163.764, 82.04],
  ["M9", 163.764, 84.04], ["M9", 163.764, 86.04], ["M9", 271.764, 70.04], ["M9", 271.764, 72.04],
  ["M9", 271.764, 74.04], ["M9", 271.764, 76.04], ["M9", 271.764, 78.04], ["M9", 271.764, 80.04],
  ["M9", 271.764, 82.04], ["M9", 271.764, 84.04], ["M9", 271.764, 86.04], ["M9", 265.764, 70.04],
  ["M9", 265.764, 72.04], ["M9", 265.764, 74.04], ["M9", 265.764, 76.04], ["M9", 265.764, 78.04],
  ["M9", 265.764, 80.04], ["M9", 265.764, 82.04], ["M9", 265.764, 84.04], ["M9", 265.764, 86.04],
  ["M9", 19.764, 120.04], ["M9", 19.764, 122.04], ["M9", 19.764, 124.04], ["M9", 19.764, 126.04],
  ["M9", 19.764, 128.04], ["M9", 19.764, 130.04], ["M9", 19.764, 132.04], ["M9", 19.764, 134.04],
  ["M9", 19.764, 136.04], ["M9", 13.764, 120.04], ["M9", 13.764, 122.04], ["M9", 13.764, 124.04],
  ["M9", 13.764, 126.04], ["M9", 13.764, 128.04], ["M9", 13.764, 130.04], ["M9", 13.764, 132.04],
  ["M9", 13.764, 134.04], ["M9", 13.764, 136.04], ["M9", 121.764, 120.04], ["M9", 121.764, 122.04],
  ["M9", 121.764, 124.04], ["M9", 121.764, 126.04], ["M9", 121.764, 128.04], ["M9", 121.764, 130.04],
  ["M9", 121.764, 132.04], ["M9", 121.764, 134.04], ["M9", 121.764, 136.04], ["M9", 115.764, 120.04],
  ["M9", 115.764, 122.04], ["M9", 115.764, 124.04], ["M9", 115.764, 126.04], ["M9", 115.764, 128.04],
  ["M9", 115.764, 130.04], ["M9", 115.764, 132.04], ["M9", 115.764, 134.04], ["M9", 115.764, 136.04],
  ["M9", 223.764, 120.04], ["M9", 223.764, 122.04], ["M9", 223.764, 124.04], ["M9", 223.764, 126.04],
  ["M9", 223.764, 128.04], ["M9", 223.764, 130.04], ["M9", 223.764, 132.04], ["M9", 223.764, 134.04],
  ["M9", 223.764, 136.04], ["M9", 217.764, 120.04], ["M9", 217.764, 122.04], ["M9", 217.764, 124.04],
  ["M9", 217.764, 126.04], ["M9", 217.764, 128.04], ["M9", 217.764, 130.04], ["M9", 217.764, 132.04],
  ["M9", 217.764, 134.04], ["M9", 217.764, 136.04], ["M9", 211.764, 120.04], ["M9", 211.764, 122.04],
  ["M9", 211.764, 124.04], ["M9", 211.764, 126.04], ["M9", 211.764, 128.04], ["M9", 211.764, 130.04],
  ["M9", 211.764, 132.04], ["M9", 211.764, 134.04], ["M9", 211.764, 136.04], ["M9", 319.764, 120.04],
  ["M9", 319.764, 122.04], ["M9", 319.764, 124.04], ["M9", 319.764, 126.04], ["M9", 319.764, 128.04],
  ["M9", 319.764, 130.04], ["M9", 319.764, 132.04], ["M9", 319.764, 134.04], ["M9", 319.764, 136.04],
  ["M9", 313.764, 120.04], ["M9", 313.764, 122.04], ["M9", 313.764, 124.04], ["M9", 313.764, 126.04],
  ["M9", 313.764, 128.04], ["M9", 313.764, 130.04], ["M9", 313.764, 132.04], ["M9", 313.764, 134.04],
  ["M9", 313.764, 136.04], ["M9", 73.764, 170.04], ["M9", 73.764, 172.04], ["M9", 73.764, 174.04],
  ["M9", 73.764, 176.04], ["M9", 73.764, 178.04], ["M9", 73.764, 180.04], ["M9", 73.764, 182.04],
  ["M9", 73.764, 184.04], ["M9", 73.764, 186.04], ["M9", 67.764, 170.04], ["M9", 67.764, 172.04],
  ["M9", 67.764, 174.04], ["M9", 67.764, 176.04], ["M9", 67.764, 178.04], ["M9", 67.764, 180.04],
  ["M9", 67.764, 182.04], ["M9", 67.764, 184.04], ["M9", 67.764, 186.04], ["M9", 61.764, 170.04],
  ["M9", 61.764, 172.04], ["M9", 61.764, 174.04], ["M9", 61.764, 176.04], ["M9", 61.764, 178.04],
  ["M9", 61.764, 180.04], ["M9", 61.764, 182.04], ["M9", 61.764, 184.04], ["M9", 61.764, 186.04],
  ["M9", 169.764, 170.04], ["M9", 169.764, 172.04], ["M9", 169.764, 174.04], ["M9", 169.764, 176.04],
  ["M9", 169.764, 178.04], ["M9", 169.764, 180.04], ["M9", 169.764, 182.04], ["M9", 169.764, 184.04],
  ["M9", 169.764, 186.04], ["M9", 163.764, 170.04], ["M9", 163.764, 172.04], ["M9", 163.764, 174.04],
  ["M9", 163.764, 176.04], ["M9", 163.764, 178.04], ["M9", 163.764, 180.04], ["M9", 163.764, 182.04],
  ["M9", 163.764, 184.04], ["M9", 163.764, 186.04], ["M9", 271.764, 170.04], ["M9", 271.764, 172.04],
  ["M9", 271.764, 174.04], ["M9", 271.764, 176.04], ["M9", 271.764, 178.04], ["M9", 271.764, 180.04],
  ["M9", 271.764, 182.04], ["M9", 271.764, 184.04], ["M9", 271.764, 186.04], ["M9", 265.764, 170.04],
  ["M9", 265.764, 172.04], ["M9", 265.764, 174.04], ["M9", 265.764, 176.04], ["M9", 265.764, 178.04],
  ["M9", 265.764, 180.04], ["M9", 265.764, 182.04], ["M9", 265.764, 184.04], ["M9", 265.764, 186.04],
  ["M9", 19.764, 220.04], ["M9", 19.764, 222.04], ["M9", 19.764, 224.04], ["M9", 19.764, 226.04],
  ["M9", 19.764, 228.04], ["M9", 19.764, 230.04], ["M9", 19.764, 232.04], ["M9", 19.764, 234.04],
  ["M9", 19.764, 236.04], ["M9", 13.764, 220.04], ["M9", 13.764, 222.04], ["M9", 13.764, 224.04],
  ["M9", 13.764, 226.04], ["M9", 13.764, 228.04], ["M9", 13.764, 230.04], ["M9", 13.764, 232.04],
  ["M9", 13.764, 234.04], ["M9", 13.764, 236.04], ["M9", 121.764, 220.04], ["M9", 121.764, 222.04],
  ["M9", 121.764, 224.04], ["M9", 121.764, 226.04], ["M9", 121.764, 228.04], ["M9", 121.764, 230.04],
  ["M9", 121.764, 232.04], ["M9", 121.764, 234.04], ["M9", 121.764, 236.04], ["M9", 115.764, 220.04],
  ["M9", 115.764, 222.04], ["M9", 115.764, 224.04], ["M9", 115.764, 226.04], ["M9", 115.764, 228.04],
  ["M9", 115.764, 230.04], ["M9", 115.764, 232.04], ["M9", 115.764, 234.04], ["M9", 115.764, 236.04],
  ["M9", 223.764, 220.04], ["M9", 223.764, 222.04], ["M9", 223.764, 224.04], ["M9", 223.764, 226.04],
  ["M9", 223.764, 228.04], ["M9", 223.764, 230.04], ["M9", 223.764, 232.04], ["M9", 223.764, 234.04],
  ["M9", 223.764, 236.04], ["M9", 217.764, 220.04], ["M9", 217.764, 222.04], ["M9", 217.764, 224.04],
  ["M9", 217.764, 226.04], ["M9", 217.764, 228.04], ["M9", 217.764, 230.04], ["M9", 217.764, 232.04],
  ["M9", 217.764, 234.04], ["M9", 217.764, 236.04], ["M9", 211.764, 220.04], ["M9", 211.764, 222.04],
  ["M9", 211.764, 224.04], ["M9", 211.764, 226.04], ["M9", 211.764, 228.04], ["M9", 211.764, 230.04],
  ["M9", 211.764, 232.04], ["M9", 211.764, 234.04], ["M9", 211.764, 236.04], ["M9", 319.764, 220.04],
  ["M9", 319.764, 222.04], ["M9", 319.764, 224.04], ["M9", 319.764, 226.04], ["M9", 319.764, 228.04],
  ["M9", 319.764, 230.04], ["M9", 319.764, 232.04], ["M9", 319.764, 234.04], ["M9", 319.764, 236.04],
  ["M9", 313.764, 220.04], ["M9", 313.764, 222.04], ["M9", 313.764, 224.04], ["M9", 313.764, 226.04],
  ["M9", 313.764, 228.04], ["M9", 313.764, 230.04], ["M9", 313.764, 232.04], ["M9", 313.764, 234.04],
  ["M9", 313.764, 236.04], ["M9", 73.764, 270.04], ["M9", 73.764, 272.04], ["M9", 73.764, 274.04],
  ["M9", 73.764, 276.04], ["M9", 73.764, 278.04], ["M9", 73.764, 280.04], ["M9", 73.764, 282.04],
  ["M9", 73.764, 284.04], ["M9", 73.764, 286.04], ["M9", 67.764, 270.04], ["M9", 67.764, 272.04],
  ["M9", 67.764, 274.04], ["M9", 67.764, 276.04], ["M9", 67.764, 278.04], ["M9", 67.764, 280.04],
  ["M9", 67.764, 282.04], ["M9", 67.764, 284.04], ["M9", 67.764, 286.04], ["M9", 61.764, 270.04],
  ["M9", 61.764, 272.04], ["M9", 61.764, 274.04], ["M9", 61.764, 276.04], ["M9", 61.764, 278.04],
  ["M9", 61.764, 280.04], ["M9", 61.764, 282.04], ["M9", 61.764, 284.04], ["M9", 61.764, 286.04],
  ["M9", 169.764, 270.04], ["M9", 169.764, 272.04], ["M9", 169.764, 274.04], ["M9", 169.764, 276.04],
  ["M9", 169.764, 278.04], ["M9", 169.764, 280.04], ["M9", 169.764, 282.04], ["M9", 169.764, 284.04],
  ["M9", 169.764, 286.04], ["M9", 163.764, 270.04], ["M9", 163.764, 272.04], ["M9", 163.764, 274.04],
  ["M9", 163.764, 276.04], ["M9", 163.764, 278.04], ["M9", 163.764, 280.04], ["M9", 163.764, 282.04],
  ["M9", 163.764, 284.04], ["M9", 163.764, 286.04], ["M9", 271.764, 270.04], ["M9", 271.764, 272.04],
  ["M9", 271.764, 274.04], ["M9", 271.764, 276.04], ["M9", 271.764, 278.04], ["M9", 271.764, 280.04],
  ["M9", 271.764, 282.04], ["M9", 271.764, 284.04], ["M9", 271.764, 286.04], ["M9", 265.764, 270.04],
  ["M9", 265.764, 272.04], ["M9", 265.764, 274.04], ["M9", 265.764, 276.04], ["M9", 265.764, 278.04],
  ["M9", 265.764, 280.04], ["M9", 265.764, 282.04], ["M9", 265.764, 284.04], ["M9", 265.764, 286.04],
  ["M9", 19.764, 320.04], ["M9", 19.764, 322.04], ["M9", 19.764, 324.04], ["M9", 19.764, 326.04],
  ["M9", 19.764, 328.04], ["M9", 19.764, 330.04], ["M9", 19.764, 332.04], ["M9", 19.764, 334.04],
  ["M9", 19.764, 336.04], ["M9", 13.764, 320.04], ["M9", 13.764, 322.04], ["M9", 13.764, 324.04],
  ["M9", 13.764, 326.04], ["M9", 13.764, 328.04], ["M9", 13.764, 330.04], ["M9", 13.764, 332.04],
  ["M9", 13.764, 334.04], ["M9", 13.764, 336.04], ["M9", 121.764, 320.04], ["M9", 121.764, 322.04],
  ["M9", 121.764, 324.04], ["M9", 121.764, 326.04], ["M9", 121.764, 328.04], ["M9", 121.764, 330.04],
  ["M9", 121.764, 332.04], ["M9", 121.764, 334.04], ["M9", 121.764, 336.04], ["M9", 115.764, 320.04],
  ["M9", 115.764, 322.04], ["M9", 115.764, 324.04], ["M9", 115.764, 326.04], ["M9", 115.764, 328.04],
  ["M9", 115.764, 330.04], ["M9", 115.764, 332.04], ["M9", 115.764, 334.04], ["M9", 115.764, 336.04],
  ["M9", 223.764, 320.04], ["M9", 223.764, 322.04], ["M9", 223.764, 324.04], ["M9", 223.764, 326.04],
  ["M9", 223.764, 328.04], ["M9", 223.764, 330.04], ["M9", 223.764, 332.04], ["M9", 223.764, 334.04],
  ["M9", 223.764, 336.04], ["M9", 217.764, 320.04], ["M9", 217.764, 322.04], ["M9", 217.764, 324.04],
  ["M9", 217.764, 326.04], ["M9", 217.764, 328.04], ["M9", 217.764, 330.04], ["M9", 217.764, 332.04],
  ["M9", 217.764, 334.04], ["M9", 217.764, 336.04], ["M9", 211.764, 320.04], ["M9", 211.764, 322.04],
  ["M9", 211.764, 324.04], ["M9", 211.764, 326.04], ["M9", 211.764, 328.04], ["M9", 211.764, 330.04],
  ["M9", 211.764, 332.04], ["M9", 211.764, 334.04], ["M9", 211.764, 336.04], ["M9", 319.764, 320.04],
  ["M9", 319.764, 322.04], ["M9", 319.764, 324.04], ["M9", 319.764, 326.04], ["M9", 319.764, 328.04],
  ["M9", 319.764, 330.04], ["M9", 319.764, 332.04], ["M9", 319.764, 334.04], ["M9", 319.764, 336.04],
  ["M9", 313.764, 320.04], ["M9", 313.764, 322.04], ["M9", 313.764, 324.04], ["M9", 313.764, 326.04],
  ["M9", 313.764, 328.04], ["M9", 313.764, 330.04], ["M9", 313.764, 332.04], ["M9", 313.764, 334.04],
  ["M9", 313.764, 336.04], ["M9", 73.764, 370.04], ["M9", 73.764, 372.04], ["M9", 73.764, 374.04],
  ["M9", 73.764, 376.04], ["M9", 73.764, 378.04], ["M9", 73.764, 380.04], ["M9", 73.764, 382.04],
  ["M9", 73.764, 384.04], ["M9", 73.764, 386.04], ["M9", 67.764, 370.04], ["M9", 67.764, 372.04],
  ["M9", 67.764, 374.04], ["M9", 67.764, 376.04], ["M9", 67.764, 378.04], ["M9", 67.764, 380.04],
  ["M9", 67.764, 382.04], ["M9", 67.764, 384.04], ["M9", 67.764, 386.04], ["M9", 61.764, 370.04],
  ["M9", 61.764, 372.04], ["M9", 61.764, 374.04], ["M9", 61.764, 376.04], ["M9", 61.764, 378.04],
  ["M9", 61.764, 380.04], ["M9", 61.764, 382.04], ["M9", 61.764, 384.04], ["M9", 61.764, 386.04],
  ["M9", 169.764, 370.04], ["M9", 169.764, 372.04], ["M9", 169.764, 374.04], ["M9", 169.764, 376.04],
  ["M9", 169.764, 378.04], ["M9", 169.764, 380.04], ["M9", 169.764, 382.04], ["M9", 169.764, 384.04],
  ["M9", 169.764, 386.04], ["M9", 163.764, 370.04], ["M9", 163.764, 372.04], ["M9", 163.764, 374.04],
  ["M9", 163.764, 376.04], ["M9", 163.764, 378.04], ["M9", 163.764, 380.04], ["M9", 163.764, 382.04],
  ["M9", 163.764, 384.04], ["M9", 163.764, 386.04], ["M9", 271.764, 370.04], ["M9", 271.764, 372.04],
  ["M9", 271.764, 374.04], ["M9", 271.764, 376.04], ["M9", 271.764, 378.04], ["M9", 271.764, 380.04],
  ["M9", 271.764, 382.04], ["M9", 271.764, 384.04], ["M9", 271.764, 386.04], ["M9", 265.764, 370.04],
  ["M9", 265.764, 372.04], ["M9", 265.764, 374.04], ["M9", 265.764, 376.04], ["M9", 265.764, 378.04],
  ["M9", 265.764, 380.04], ["M9", 265.764, 382.04], ["M9", 265.764, 384.04], ["M9", 265.764, 386.04],
]
sources.VSS = [
  ["M9", 70.764, 20.04], ["M9", 70.764, 22.04], ["M9", 70.764, 24.04], ["M9", 70.764, 26.04],
  ["M9", 70.764, 28.04], ["M9", 70.764, 30.04], ["M9", 70.764, 32.04], ["M9", 70.764, 34.04],
  ["M9", 70.764, 36.04], ["M9", 64.764, 20.04], ["M9", 64.764, 22.04], ["M9", 64.764, 24.04],
  ["M9", 64.764, 26.04], ["M9", 64.764, 28.04], ["M9", 64.764, 30.04], ["M9", 64.764, 32.04],
  ["M9", 64.764, 34.04], ["M9", 64.764, 36.04], ["M9", 172.764, 20.04], ["M9", 172.764, 22.04],
  ["M9", 172.764, 24.04], ["M9", 172.764, 26.04], ["M9", 172.764, 28.04], ["M9", 172.764, 30.04],
  ["M9", 172.764, 32.04], ["M9", 172.764, 34.04], ["M9", 172.764, 36.04], ["M9", 166.764, 20.04],
  ["M9", 166.764, 22.04], ["M9", 166.764, 24.04], ["M9", 166.764, 26.04], ["M9", 166.764, 28.04],
  ["M9", 166.764, 30.04], ["M9", 166.764, 32.04], ["M9", 166.764, 34.04], ["M9", 166.764, 36.04],
  ["M9", 274.764, 20.04], ["M9", 274.764, 22.04], ["M9", 274.764, 24.04], ["M9", 274.764, 26.04],
  ["M9", 274.764, 28.04], ["M9", 274.764, 30.04], ["M9", 274.764, 32.04], ["M9", 274.764, 34.04],
  ["M9", 274.764, 36.04], ["M9", 268.764, 20.04], ["M9", 268.764, 22.04], ["M9", 268.764, 24.04],
  ["M9", 268.764, 26.04], ["M9", 268.764, 28.04], ["M9", 268.764, 30.04], ["M9", 268.764, 32.04],
  ["M9", 268.764, 34.04], ["M9", 268.764, 36.04], ["M9", 262.764, 20.04], ["M9", 262.764, 22.04],
  ["M9", 262.764, 24.04], ["M9", 262.764, 26.04], ["M9", 262.764, 28.04], ["M9", 262.764, 30.04],
  ["M9", 262.764, 32.04], ["M9", 262.764, 34.04], ["M9", 262.764, 36.04], ["M9", 22.764, 70.04],
  ["M9", 22.764, 72.04], ["M9", 22.764, 74.04], ["M9", 22.764, 76.04], ["M9", 22.764, 78.04],
  ["M9", 22.764, 80.04], ["M9", 22.764, 82.04], ["M9", 22.764, 84.04], ["M9", 22.764, 86.04],
  ["M9", 16.764, 70.04], ["M9", 16.764, 72.04], ["M9", 16.764, 74.04], ["M9", 16.764, 76.04],
  ["M9", 16.764, 78.04], ["M9", 16.764, 80.04], ["M9", 16.764, 82.04], ["M9", 16.764, 84.04],
  ["M9", 16.764, 86.04], ["M9", 124.764, 70.04], ["M9", 124.764, 72.04], ["M9", 124.764, 74.04],
  ["M9", 124.764, 76.04], ["M9", 124.764, 78.04], ["M9", 124.764, 80.04], ["M9", 124.764, 82.04],
  ["M9", 124.764, 84.04], ["M9", 124.764, 86.04], ["M9", 118.764, 70.04], ["M9", 118.764, 72.04],
  ["M9", 118.764, 74.04], ["M9", 118.764, 76.04], ["M9", 118.764, 78.04], ["M9", 118.764, 80.04],
  ["M9", 118.764, 82.04], ["M9", 118.764, 84.04], ["M9", 118.764, 86.04], ["M9", 112.764, 70.04],
  ["M9", 112.764, 72.04], ["M9", 112.764, 74.04], ["M9", 112.764, 76.04], ["M9", 112.764, 78.04],
  ["M9", 112.764, 80.04], ["M9", 112.764, 82.04], ["M9", 112.764, 84.04], ["M9", 112.764, 86.04],
  ["M9", 220.764, 70.04], ["M9", 220.764, 72.04], ["M9", 220.764, 74.04], ["M9", 220.764, 76.04],
  ["M9", 220.764, 78.04], ["M9", 220.764, 80.04], ["M9", 220.764, 82.04], ["M9", 220.764, 84.04],
  ["M9", 220.764, 86.04], ["M9", 214.764, 70.04], ["M9", 214.764, 72.04], ["M9", 214.764, 74.04],
  ["M9", 214.764, 76.04], ["M9", 214.764, 78.04], ["M9", 214.764, 80.04], ["M9", 214.764, 82.04],
  ["M9", 214.764, 84.04], ["M9", 214.764, 86.04], ["M9", 322.764, 70.04], ["M9", 322.764, 72.04],
  ["M9", 322.764, 74.04], ["M9", 322.764, 76.04], ["M9", 322.764, 78.04], ["M9", 322.764, 80.04],
  ["M9", 322.764, 82.04], ["M9", 322.764, 84.04], ["M9", 322.764, 86.04], ["M9", 316.764, 70.04],
  ["M9", 316.764, 72.04], ["M9", 316.764, 74.04], ["M9", 316.764, 76.04], ["M9", 316.764, 78.04],
  ["M9", 316.764, 80.04], ["M9", 316.764, 82.04], ["M9", 316.764, 84.04], ["M9", 316.764, 86.04],
  ["M9", 70.764, 120.04], ["M9", 70.764, 122.04], ["M9", 70.764, 124.04], ["M9", 70.764, 126.04],
  ["M9", 70.764, 128.04], ["M9", 70.764, 130.04], ["M9", 70.764, 132.04], ["M9", 70.764, 134.04],
  ["M9", 70.764, 136.04], ["M9", 64.764, 120.04], ["M9", 64.764, 122.04], ["M9", 64.764, 124.04],
  ["M9", 64.764, 126.04], ["M9", 64.764, 128.04], ["M9", 64.764, 130.04], ["M9", 64.764, 132.04],
  ["M9", 64.764, 134.04], ["M9", 64.764, 136.04], ["M9", 172.764, 120.04], ["M9", 172.764, 122.04],
  ["M9", 172.764, 124.04], ["M9", 172.764, 126.04], ["M9", 172.764, 128.04], ["M9", 172.764, 130.04],
  ["M9", 172.764, 132.04], ["M9", 172.764, 134.04], ["M9", 172.764, 136.04], ["M9", 166.764, 120.04],
  ["M9", 166.764, 122.04], ["M9", 166.764, 124.04], ["M9", 166.764, 126.04], ["M9", 166.764, 128.04],
  ["M9", 166.764, 130.04], ["M9", 166.764, 132.04], ["M9", 166.764, 134.04], ["M9", 166.764, 136.04],
  ["M9", 274.764, 120.04], ["M9", 274.764, 122.04], ["M9", 274.764, 124.04], ["M9", 274.764, 126.04],
  ["M9", 274.764, 128.04], ["M9", 274.764, 130.04], ["M9", 274.764, 132.04], ["M9", 274.764, 134.04],
  ["M9", 274.764, 136.04], ["M9", 268.764, 120.04], ["M9", 268.764, 122.04], ["M9", 268.764, 124.04],
  ["M9", 268.764, 126.04], ["M9", 268.764, 128.04], ["M9", 268.764, 130.04], ["M9", 268.764, 132.04],
  ["M9", 268.764, 134.04], ["M9", 268.764, 136.04], ["M9", 262.764, 120.04], ["M9", 262.764, 122.04],
  ["M9", 262.764, 124.04], ["M9", 262.764, 126.04], ["M9", 262.764, 128.04], ["M9", 262.764, 130.04],
  ["M9", 262.764, 132.04], ["M9", 262.764, 134.04], ["M9", 262.764, 136.04], ["M9", 22.764, 170.04],
  ["M9", 22.764, 172.04], ["M9", 22.764, 174.04], ["M9", 22.764, 176.04], ["M9", 22.764, 178.04],
  ["M9", 22.764, 180.04], ["M9", 22.764, 182.04], ["M9", 22.764, 184.04], ["M9", 22.764, 186.04],
  ["M9", 16.764, 170.04], ["M9", 16.764, 172.04], ["M9", 16.764, 174.04], ["M9", 16.764, 176.04],
  ["M9", 16.764, 178.04], ["M9", 16.764, 180.04], ["M9", 16.764, 182.04], ["M9", 16.764, 184.04],
  ["M9", 16.764, 186.04], ["M9", 124.764, 170.04], ["M9", 124.764, 172.04], ["M9", 124.764, 174.04],
  ["M9", 124.764, 176.04], ["M9", 124.764, 178.04], ["M9", 124.764, 180.04], ["M9", 124.764, 182.04],
  ["M9", 124.764, 184.04], ["M9", 124.764, 186.04], ["M9", 118.764, 170.04], ["M9", 118.764, 172.04],
  ["M9", 118.764, 174.04], ["M9", 118.764, 176.04], ["M9", 118.764, 178.04], ["M9", 118.764, 180.04],
  ["M9", 118.764, 182.04], ["M9", 118.764, 184.04], ["M9", 118.764, 186.04], ["M9", 112.764, 170.04],
  ["M9", 112.764, 172.04], ["M9", 112.764, 174.04], ["M9", 112.764, 176.04], ["M9", 112.764, 178.04],
  ["M9", 112.764, 180.04], ["M9", 112.764, 182.04], ["M9", 112.764, 184.04], ["M9", 112.764, 186.04],
  ["M9", 220.764, 170.04], ["M9", 220.764, 172.04], ["M9", 220.764, 174.04], ["M9", 220.764, 176.04],
  ["M9", 220.764, 178.04], ["M9", 220.764, 180.04], ["M9", 220.764, 182.04], ["M9", 220.764, 184.04],
  ["M9", 220.764, 186.04], ["M9", 214.764, 170.04], ["M9", 214.764, 172.04], ["M9", 214.764, 174.04],
  ["M9", 214.764, 176.04], ["M9", 214.764, 178.04], ["M9", 214.764, 180.04], ["M9", 214.764, 182.04],
  ["M9", 214.764, 184.04], ["M9", 214.764, 186.04], ["M9", 322.764, 170.04], ["M9", 322.764, 172.04],
  ["M9", 322.764, 174.04], ["M9", 322.764, 176.04], ["M9", 322.764, 178.04], ["M9", 322.764, 180.04],
  ["M9", 322.764, 182.04], ["M9", 322.764, 184.04], ["M9", 322.764, 186.04], ["M9", 316.764, 170.04],
  ["M9", 316.764, 172.04], ["M9", 316.764, 174.04], ["M9", 316.764, 176.04], ["M9", 316.764, 178.04],
  ["M9", 316.764, 180.04], ["M9", 316.764, 182.04], ["M9", 316.764, 184.04], ["M9", 316.764, 186.04],
  ["M9", 70.764, 220.04], ["M9", 70.764, 222.04], ["M9", 70.764, 224.04], ["M9", 70.764, 226.04],
  ["M9", 70.764, 228.04], ["M9", 70.764, 230.04], ["M9", 70.764, 232.04], ["M9", 70.764, 234.04],
  ["M9", 70.764, 236.04], ["M9", 64.764, 220.04], ["M9", 64.764, 222.04], ["M9", 64.764, 224.04],
  ["M9", 64.764, 226.04], ["M9", 64.764, 228.04], ["M9", 64.764, 230.04], ["M9", 64.764, 232.04],
  ["M9", 64.764, 234.04], ["M9", 64.764, 236.04], ["M9", 172.764, 220.04], ["M9", 172.764, 222.04],
  ["M9", 172.764, 224.04], ["M9", 172.764, 226.04], ["M9", 172.764, 228.04], ["M9", 172.764, 230.04],
  ["M9", 172.764, 232.04], ["M9", 172.764, 234.04], ["M9", 172.764, 236.04], ["M9", 166.764, 220.04],
  ["M9", 166.764, 222.04], ["M9", 166.764, 224.04], ["M9", 166.764, 226.04], ["M9", 166.764, 228.04],
  ["M9", 166.764, 230.04], ["M9", 166.764, 232.04], ["M9", 166.764, 234.04], ["M9", 166.764, 236.04],
  ["M9", 274.764, 220.04], ["M9", 274.764, 222.04], ["M9", 274.764, 224.04], ["M9", 274.764, 226.04],
  ["M9", 274.764, 228.04], ["M9", 274.764, 230.04], ["M9", 274.764, 232.04], ["M9", 274.764, 234.04],
  ["M9", 274.764, 236.04], ["M9", 268.764, 220.04], ["M9", 268.764, 222.04], ["M9", 268.764, 224.04],
  ["M9", 268.764, 226.04], ["M9", 268.764, 228.04], ["M9", 268.764, 230.04], ["M9", 268.764, 232.04],
  ["M9", 268.764, 234.04], ["M9", 268.764, 236.04], ["M9", 262.764, 220.04], ["M9", 262.764, 222.04],
  ["M9", 262.764, 224.04], ["M9", 262.764, 226.04], ["M9", 262.764, 228.04], ["M9", 262.764, 230.04],
  ["M9", 262.764, 232.04], ["M9", 262.764, 234.04], ["M9", 262.764, 236.04], ["M9", 22.764, 270.04],
  ["M9", 22.764, 272.04], ["M9", 22.764, 274.04], ["M9", 22.764, 276.04], ["M9", 22.764, 278.04],
  ["M9", 22.764, 280.04], ["M9", 22.764, 282.04], ["M9", 22.764, 284.04], ["M9", 22.764, 286.04],
  ["M9", 16.764, 270.04], ["M9", 16.764, 272.04], ["M9", 16.764, 274.04], ["M9", 16.764, 276.04],
  ["M9", 16.764, 278.04], ["M9", 16.764, 280.04], ["M9", 16.764, 282.04], ["M9", 16.764, 284.04],
  ["M9", 16.764, 286.04], ["M9", 124.764, 270.04], ["M9", 124.764, 272.04], ["M9", 124.764, 274.04],
  ["M9", 124.764, 276.04], ["M9", 124.764, 278.04], ["M9", 124.764, 280.04], ["M9", 124.764, 282.04],
  ["M9", 124.764, 284.04], ["M9", 124.764, 286.04], ["M9", 118.764, 270.04], ["M9", 118.764, 272.04],
  ["M9", 118.764, 274.04], ["M9", 118.764, 276.04], ["M9", 118.764, 278.04], ["M9", 118.764, 280.04],
  ["M9", 118.764, 282.04], ["M9", 118.764, 284.04], ["M9", 118.764, 286.04], ["M9", 112.764, 270.04],
  ["M9", 112.764, 272.04], ["M9", 112.764, 274.04], ["M9", 112.764, 276.04], ["M9", 112.764, 278.04],
  ["M9", 112.764, 280.04], ["M9", 112.764, 282.04], ["M9", 112.764, 284.04], ["M9", 112.764, 286.04],
  ["M9", 220.764, 270.04], ["M9", 220.764, 272.04], ["M9", 220.764, 274.04], ["M9", 220.764, 276.04],
  ["M9", 220.764, 278.04], ["M9", 220.764, 280.04], ["M9", 220.764, 282.04], ["M9", 220.764, 284.04],
  ["M9", 220.764, 286.04], ["M9", 214.764, 270.04], ["M9", 214.764, 272.04], ["M9", 214.764, 274.04],
  ["M9", 214.764, 276.04], ["M9", 214.764, 278.04], ["M9", 214.764, 280.04], ["M9", 214.764, 282.04],
  ["M9", 214.764, 284.04], ["M9", 214.764, 286.04], ["M9", 322.764, 270.04], ["M9", 322.764, 272.04],
  ["M9", 322.764, 274.04], ["M9", 322.764, 276.04], ["M9", 322.764, 278.04], ["M9", 322.764, 280.04],
  ["M9", 322.764, 282.04], ["M9", 322.764, 284.04], ["M9", 322.764, 286.04], ["M9", 316.764, 270.04],
  ["M9", 316.764, 272.04], ["M9", 316.764, 274.04], ["M9", 316.764, 276.04], ["M9", 316.764, 278.04],
  ["M9", 316.764, 280.04], ["M9", 316.764, 282.04], ["M9", 316.764, 284.04], ["M9", 316.764, 286.04],
  ["M9", 70.764, 320.04], ["M9", 70.764, 322.04], ["M9", 70.764, 324.04], ["M9", 70.764, 326.04],
  ["M9", 70.764, 328.04], ["M9", 70.764, 330.04], ["M9", 70.764, 332.04], ["M9", 70.764, 334.04],
  ["M9", 70.764, 336.04], ["M9", 64.764, 320.04], ["M9", 64.764, 322.04], ["M9", 64.764, 324.04],
  ["M9", 64.764, 326.04], ["M9", 64.764, 328.04], ["M9", 64.764, 330.04], ["M9", 64.764, 332.04],
  ["M9", 64.764, 334.04], ["M9", 64.764, 336.04], ["M9", 172.764, 320.04], ["M9", 172.764, 322.04],
  ["M9", 172.764, 324.04], ["M9", 172.764, 326.04], ["M9", 172.764, 328.04], ["M9", 172.764, 330.04],
  ["M9", 172.764, 332.04], ["M9", 172.764, 334.04], ["M9", 172.764, 336.04], ["M9", 166.764, 320.04],
  ["M9", 166.764, 322.04], ["M9", 166.764, 324.04], ["M9", 166.764, 326.04], ["M9", 166.764, 328.04],
  ["M9", 166.764, 330.04], ["M9", 166.764, 332.04], ["M9", 166.764, 334.04], ["M9", 166.764, 336.04],
  ["M9", 274.764, 320.04], ["M9", 274.764, 322.04], ["M9", 274.764, 324.04], ["M9", 274.764, 326.04],
  ["M9", 274.764, 328.04], ["M9", 274.764, 330.04], ["M9", 274.764, 332.04], ["M9", 274.764, 334.04],
  ["M9", 274.764, 336.04], ["M9", 268.764, 320.04], ["M9", 268.764, 322.04], ["M9", 268.764, 324.04],
  ["M9", 268.764, 326.04], ["M9", 268.764, 328.04], ["M9", 268.764, 330.04], ["M9", 268.764, 332.04],
  ["M9", 268.764, 334.04], ["M9", 268.764, 336.04], ["M9", 262.764, 320.04], ["M9", 262.764, 322.04],
  ["M9", 262.764, 324.04], ["M9", 262.764, 326.04], ["M9", 262.764, 328.04], ["M9", 262.764, 330.04],
  ["M9", 262.764, 332.04], ["M9", 262.764, 334.04], ["M9", 262.764, 336.04], ["M9", 22.764, 370.04],
  ["M9", 22.764, 372.04], ["M9", 22.764, 374.04], ["M9", 22.764, 376.04], ["M9", 22.764, 378.04],
  ["M9", 22.764, 380.04], ["M9", 22.764, 382.04], ["M9", 22.764, 384.04], ["M9", 22.764, 386.04],
  ["M9", 16.764, 370.04], ["M9", 16.764, 372.04], ["M9", 16.764, 374.04], ["M9", 16.764, 376.04],
  ["M9", 16.764, 378.04], ["M9", 16.764, 380.04], ["M9", 16.764, 382.04], ["M9", 16.764, 384.04],
  ["M9", 16.764, 386.04], ["M9", 124.764, 370.04], ["M9", 124.764, 372.04], ["M9", 124.764, 374.04],
  ["M9", 124.764, 376.04], ["M9", 124.764, 378.04], ["M9", 124.764, 380.04], ["M9", 124.764, 382.04],
  ["M9", 124.764, 384.04], ["M9", 124.764, 386.04], ["M9", 118.764, 370.04], ["M9", 118.764, 372.04],
  ["M9", 118.764, 374.04], ["M9", 118.764, 376.04], ["M9", 118.764, 378.04], ["M9", 118.764, 380.04],
  ["M9", 118.764, 382.04], ["M9", 118.764, 384.04], ["M9", 118.764, 386.04], ["M9", 112.764, 370.04],
  ["M9", 112.764, 372.04], ["M9", 112.764, 374.04], ["M9", 112.764, 376.04], ["M9", 112.764, 378.04],
  ["M9", 112.764, 380.04], ["M9", 112.764, 382.04], ["M9", 112.764, 384.04], ["M9", 112.764, 386.04],
  ["M9", 220.764, 370.04], ["M9", 220.764, 372.04], ["M9", 220.764, 374.04], ["M9", 220.764, 376.04],
  ["M9", 220.764, 378.04], ["M9", 220.764, 380.04], ["M9", 220.764, 382.04], ["M9", 220.764, 384.04],
  ["M9", 220.764, 386.04], ["M9", 214.764, 370.04], ["M9", 214.764, 372.04], ["M9", 214.764, 374.04],
  ["M9", 214.764, 376.04], ["M9", 214.764, 378.04], ["M9", 214.764, 380.04], ["M9", 214.764, 382.04],
  ["M9", 214.764, 384.04], ["M9", 214.764, 386.04], ["M9", 322.764, 370.04], ["M9", 322.764, 372.04],
  ["M9", 322.764, 374.04], ["M9", 322.764, 376.04], ["M9", 322.764, 378.04], ["M9", 322.764, 380.04],
  ["M9", 322.764, 382.04], ["M9", 322.764, 384.04], ["M9", 322.764, 386.04], ["M9", 316.764, 370.04],
  ["M9", 316.764, 372.04], ["M9", 316.764, 374.04], ["M9", 316.764, 376.04], ["M9", 316.764, 378.04],
  ["M9", 316.764, 380.04], ["M9", 316.764, 382.04], ["M9", 316.764, 384.04], ["M9", 316.764, 386.04],
]
