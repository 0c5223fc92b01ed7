# Genil-CMU

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, in ASAP7 at 1.41 GHz (709 ps). Every core cycle each port hands it a 64-bit event. The block bins the event's latency into a per-port histogram, tracks the depth of the port's queues with moving averages and hysteresis detectors, and paces the port with a 16-bit credit word. The top adds congestion up across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them on a 128-bit stream. Configuration and readout use the chip's register ring, and production test has full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port. The block is four copies of one hardened partition (`cmu_partition`) around a top-level spine (`genil_cmu`).

![Top level after routing](doc/layout_genil_cmu.png)

The top after routing: the four partitions at the corners (the east pair mirrored), the source-table and throttle-queue memories on the spine. The picture is made by `make pictures` (flow/picture.py) from the GDS of the commit named in the table below.

## Targets and results

**Not signed off.** Neither level has given SIGNOFF PASS. The RTL is frozen at commit 0a47c93. The layout figures come from one flow run of commit 56891a3 at both levels (the flow is repeatable: reruns gave the same figures), and the sign-off figures from the whole runs named in the last column: the partition's of commit 257c0dd (on its grid before the second M5 set) and the top's of commit 56891a3.

| target | limit | cmu_partition | genil_cmu | from |
|---|---|---|---|---|
| setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +6.6 ps (flow); +2.5 ps (sign-off, earlier grid) | +10.4 ps (sign-off); +13.3 ps (flow) | flow run and whole runs |
| hold at FF, 8 ps uncertainty | >= 0 | +9.8 ps (flow); +9.7 ps (sign-off, earlier grid) | +8.2 ps (sign-off); +9.5 ps (flow) | same |
| setup and hold across the hierarchy | >= 0 | | +6.0 / +9.5 ps, crossings +16.8 / +22.4 ps | `make flat-timing` on the layouts of commit 56891a3 (run *Flat timing on the balanced view and the top ECO*) |
| router violations, antenna, wiring faults | 0 | 0, 0, 0 | 0, 0, 0 | flow run |
| DRC | no class beyond a stock block's | pass (earlier grid) | 3,552 markers of M4.W.3 inside the partitions' area (sampled) | whole runs |
| slew, capacitance, fanout | Liberty's | pass (earlier grid) | 331 ps against 320 ps on one partition output at SS | whole runs |
| static drop on each rail | 0.4% / 2.0% | 0.435% (VDD), 0.472% (VSS) | 1.80% with the partitions at 0 mW; 7.6% (VDD) with them at 105.5 mW each | partition: sign-off power and drop run on this layout; top: whole run, and a power and drop run with the partitions' power stated |
| power of the workload | | 105.5 mW (about 90 mW in memories) | 30.5 mW of its own | same runs |
| clock-pin slew at TT | <= 60 ps | 30.2 ps | 23.6 ps | flow run, `final.clocks` |
| port registers from the mean clock at SS | <= 35.45 ps | 11.0 ps | 3.4 ps | flow run, `final.clocks` |
| SLVT share of cells | <= 35% | 28.4% | 7.3% | flow run |
| outline and utilization | 62% (partition) | 114.9 x 198.7 um, 61.8% | 336.5 x 406.1 um, 74.9% (partitions as macros) | flow run |
| scan chains, length spread | 16 and 8, <= 2% | 16, 0.20% | 8, 0.26% | flow run, `final.chains`; `make scan-shift` passes all 72 chains (layout of commit 114022a) |
| synthesized cells | 144,000 and 64,000 (locked) | 61,292 | 10,883 | whole runs (size check) |
| events absorbed per cycle | 32 | 32.000 | | testbench `test=workload` in the whole runs |
| depth sample to credit word | <= 12 cycles | 9 | | testbench `test=credit_latency`, same runs |
| congestion decision to message | <= 16 cycles | 8 | | testbench `test=decision_latency`, same runs |
| coverage, lines and branches | 90% | 98.1%, 98.7% | 97.7%, 95.5% | whole runs |
| mutants caught | 85% of 30 | 28 of 30 (93%) | 27 of 30 (90%) | whole runs |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, with the measured outline and the RTL freeze), interface (doc/interface.rst), integration notes and the design review table (doc/design_review.rst).
- RTL of both levels at full size, with `QUEUES_PER_PORT` at 8, frozen at commit 0a47c93.
- Self-checking testbench with a reference model: all eleven runs pass on the RTL and on both netlists of each level (sign-off's gatesim, including the BIST and test-port runs), with coverage and mutants over their bars at both levels.
- Flow from synthesis to routed GDS at both levels, with scan chains stitched by placement (every chain ends in a lockup latch), partition views written one corner per session, and a routed ECO at the top.
- Whole sign-off runs of both levels on record (runs/signoff.csv). The partition's was OPEN on its drop alone; the top's passed 26 checks.
- Four-state reset check, equivalence of each level's routed netlist with the RTL, the floorplan and scan check, flat timing across the hierarchy in every mode and corner, and the scan shift simulation through all 72 chains (`make scan-shift`, about 20 minutes).

Open (each has a row in signoff/pending):

- Static drop. The sign-off command adds the locked memory powers to the memory models' own Liberty power, so a 128x64 memory counts 9.7 mW against the specification's 2.0 mW and the memories carry 90 of the partition's 105.5 mW. On that basis the partition reads 0.47% against 0.4%, and the top 7.6% against 2.0% once it counts the partitions.
- The top's DRC sample has 3,552 M4.W.3 markers inside the partitions' area, first seen on the partition with its second M5 set; the partition's own whole run on that grid has not been run.
- One partition output (u_part0/reg_rsp_rdata[24]) slews 331 ps at SS on its top wire, against 320 ps.
- The top's levels check stays open until the partition passes.

## Building
## Building

```
make synth        # both levels
make route        # partition, its views, then the top, to routed DEF, ODB and GDS
make pictures reports
make ci           # the test command: what CI runs (see .ci/run)
make signoff      # every level from the sources to GDS, the sign-off command on both levels, and the own checks
```

Results go to `build/` (a plain folder, or a link to a cache folder, never committed). A stage is redone only when the content of its inputs changes. The tools are the installed synthesis tool, router, simulator and equivalence checker (tools/README.rst names them, their versions and which runs each step), Verilator, KLayout, OpenROAD for pictures, and the sign-off command `signoff`, whose verdict is the project's sign-off: `signoff run signoff/cmu_partition.toml`, then `signoff run signoff/genil_cmu.toml`.

## Layout of the repository

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds behavioural models of the memories with the kit's pin names |
| tb/ | testbench and reference model; tb/run.sh builds and runs it |
| constraints/ | SDC by level and mode |
| flow/ | layout stages in Tcl, one script per stage |
| tools/ | tool command lines, synthesis script, hooks and tool notes |
| signoff/ | sign-off configurations, the locked limits and signoff/pending |
| designs/ | design descriptions for the sign-off command |
| scripts/ | the project's own checks and the CI driver |
| tests/ | reset-check harness and the bad inputs on which the own checks must fail |
| doc/ | plan, interface, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
