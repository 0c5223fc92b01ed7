# Genil-CMU

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, in ASAP7 at 1.41 GHz (709 ps). Every core cycle each port hands it a 64-bit event. The block bins the event's latency into a per-port histogram, tracks the depth of the port's queues with moving averages and hysteresis detectors, and paces the port with a 16-bit credit word. The top adds congestion up across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them on a 128-bit stream. Configuration and readout use the chip's register ring, and production test has full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port. The block is four copies of one hardened partition (`cmu_partition`) around a top-level spine (`genil_cmu`).

![Top level after routing](doc/layout_genil_cmu.png)

The top after routing, drawn whole: the four partitions at the corners (red, the east pair mirrored), the source-table and throttle-queue memories on the spine (blue), and the M8 and M9 supply mesh. doc/layout_cmu_partition.png shows the partition. Both pictures are made by `make pictures` (flow/picture.py) from the GDS of the closure run named below.

## Targets and results

**Not signed off.** The partition's whole sign-off run is OPEN on its static drop alone, and the top's is OPEN on its DRC of the partitions' memories (a fault of the sign-off command) and on its levels check, which waits for the partition. Release 1.0 is therefore not made: `signoff run --release` needs both levels passed. The RTL is frozen at commit 0a47c93. Every figure below comes from one `make signoff` from a clean build of commit 4520da9 (run record *Closure run: both levels from a clean build*), with the sign-off command's whole runs of both levels and the project's own checks on the same layouts, unless the last column says otherwise. In that run the top's whole run failed only on two rows of signoff/pending that had no miss left; it was repeated on the same GDS with the rows removed (commit f6e772d) and gave the same figures. The scan shift of that run could not start on the memory models of the time, and passed on the same netlists with those of commit fcea1a2.

| target | limit | cmu_partition | genil_cmu | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | OPEN, 27 passed, open: ir | OPEN, 27 passed, open: drc (tool), levels | whole runs |
| setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +5.3 ps | +14.2 ps | whole runs |
| hold at FF, 8 ps uncertainty | >= 0 | +9.6 ps | +10.1 ps | whole runs |
| setup and hold across the hierarchy, every mode | >= 0 | | +0.8 / +10.1 ps, crossings +16.8 / +17.9 ps | `make flat-timing`, 15 sessions |
| partition outputs' slew at SS, flat | <= 90% of 320 ps | | 70.8 ps | `make flat-timing` |
| clock-pin slew, every mode and corner | <= 60 ps | 55.8 ps (SS) | 46.9 ps (SS) | `make clock-slew`, 27 runs |
| router violations, antenna, wiring faults | 0 | 0, n/a, 0 | 0, n/a, 0 | whole runs |
| DRC | no class beyond a stock block's | 0 (48 of 240 windows) | 3,695 of M4.W.3, all on the partitions' memory supply pins (tool: see below) | whole runs |
| slew, capacitance, fanout | Liberty's | pass | pass | whole runs |
| static drop on each rail (BIST workload) | 0.6% / 1.5% | 0.87% (VDD), 0.83% (VSS) | 1.12% (VDD), 1.11% (VSS) | whole runs |
| drop shares, with the 0.3% reserve | <= 2.4% | | partition over its share; 2.29% in all, 2.86% at 1.25 times (limit 3%) | `make ir-share` |
| power of the workload (BIST) | | 118.1 mW (90.5 mW in memories) | 503.9 mW, partitions included | whole runs |
| port registers from the mean clock at SS | <= 35.45 ps | 21.7 ps | 1.9 ps (clk_core) | whole runs |
| SLVT share of cells | <= 35% | 32.5% | 8.0% | flow |
| outline | 114.9 x 198.7 um, 336.5 x 406.1 um | 22,835 um2, 62.2% | 136,657 um2, 75.1% (partitions as macros) | whole runs |
| scan chains, length spread | 16 and 8, <= 2% | 16 x 500-501, 0.2% | 8 x 378-379, 0.3% | flow, `final.chains` |
| scan shift through all 72 chains | pass | | pass (broken case fails) | `make scan-shift` on the final netlists |
| four-state reset check, equivalence | pass | pass | pass | `make reset-check`, `make equiv` |
| synthesized cells | 144,000 and 64,000 (locked) | 61,292 | 10,883 | whole runs (size check) |
| events absorbed per cycle | 32 | 32.000 | | testbench `test=workload` |
| depth sample to credit word | <= 12 cycles | 9 | | testbench `test=credit_latency` |
| congestion decision to message | <= 16 cycles | 8 | | testbench `test=decision_latency` |
| coverage, lines and branches | 90% | 98.5%, 99.1% | 98.3%, 97.1% | whole runs |
| mutants caught (all, control) | 85%, 70% | 30 of 30, 18 of 20 | 29 of 30, 17 of 20 | whole runs |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, with the corrected size, the power budget and its derivation), interface (doc/interface.rst), integration notes (doc/integration.rst), test notes with the chain table (doc/test.rst) and the design review table (doc/design_review.rst, rows R1 to R11, S1 to S4, I1 and P1 to P5).
- RTL of both levels at full size, with `QUEUES_PER_PORT` at 8, frozen at commit 0a47c93.
- Self-checking testbench with a reference model: twelve runs, all passing on the RTL and on both netlists of each level (gatesim), including BIST with injected memory faults that must set exactly the faulty macros' flags and the test-port sequences of the test notes.
- Flow from synthesis to routed GDS at both levels: scan chains stitched by placement and ending in lockup latches, output buffers beside their pins, clock trees held under 60 ps at every pin, a supply mesh on M8 and M9 with bumps on one centred 50 um grid, and a routed ECO at the top.
- Hand-off views (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, each read back by `scripts/check_views.py` (27 views pass on the closure run).
- The project's own checks on the closure run's layouts: flat timing in every mode and corner, clock-pin slew, scan shift through all 72 chains, the four-state reset check, equivalence, the floorplan and scan check, the Vt count and the drop shares.

Open (each has a row in signoff/pending):

- The partition's static drop, 0.87% on VDD and 0.83% on VSS against 0.6%, at the histogram memories. The sign-off command adds the locked memory powers to the memory models' own Liberty power, so a 128x64 memory counts about 9.7 mW where the specification gives 2.0 mW for IR analysis, and the memories carry 90.5 of the partition's 118.1 mW. The locked limit, applied so, misstates the requirement. With the top's drop the two levels add to about 2.0% with the reserve, within the 2.4% of the whole budget.
- The top's DRC sample has 3,695 markers of M4.W.3, all on the supply pins of the memories inside the partitions, which the top's DRC leaves empty. This is listed as a fault of the sign-off command, and `make drc-nested` stands in.
- The top's levels check stays open until the partition's run passes.

## Building

```
make synth        # both levels
make route        # partition, its views, then the top, to routed DEF, ODB and GDS
make pictures reports
make handoff      # hand-off views in build/handoff, read back
make ci           # the test command: what CI runs (see .ci/run)
make signoff      # every level from the sources to GDS, the sign-off command on both levels, and the own checks
```

Results go to `build/` (a plain folder, or a link to a cache folder, never committed). A stage is redone only when the content of its inputs changes. The tools are the installed synthesis tool, router, simulator and equivalence checker (tools/README.rst names them, their versions and which runs each step), Verilator, Icarus Verilog, KLayout, OpenROAD's timer, and the sign-off command `signoff`, whose verdict is the project's sign-off: `signoff run signoff/cmu_partition.toml`, then `signoff run signoff/genil_cmu.toml`. Where the command can't serve the design, the pending row's reason starts with 'tool:' and an own check stands in: the top's DRC fills only the top's own memories with their LEF pins, and `make drc-nested` holds every M4.W.3 marker that this leaves to a memory supply pin inside a partition. The command also does not report clock-path slew, which `make clock-slew` measures.

## Layout of the repository

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds behavioural models of the memories with the kit's pin names and injectable faults |
| tb/ | testbench and reference model; tb/run.sh builds and runs it (`--faults` runs each memory fault alone) |
| constraints/ | SDC by level and mode |
| flow/ | layout stages in Tcl, one script per stage, the supply grids, bump and landing sources, and the hand-off views |
| tools/ | tool command lines, synthesis script, hooks and tool notes |
| signoff/ | sign-off configurations, the locked limits and signoff/pending |
| designs/ | design descriptions for the sign-off command |
| scripts/ | the project's own checks and the CI driver |
| tests/ | reset-check and scan-shift harnesses and the bad inputs on which the own checks must fail |
| doc/ | plan, interface, integration notes, test notes, design review |
| runs/ | table of runs and a record of each run that decided something |
