# Genil-CMU

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, in ASAP7 at 1.41 GHz (709 ps). Every core cycle each port hands it a 64-bit event. The block bins the event's latency into a per-port histogram, tracks the depth of the port's queues with moving averages and hysteresis detectors, and paces the port with a 16-bit credit word. The top adds congestion up across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them on a 128-bit stream. Configuration and readout use the chip's register ring, and production test has full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port. The block is four copies of one hardened partition (`cmu_partition`) around a top-level spine (`genil_cmu`).

![Top level after routing](doc/layout_genil_cmu.png)

The top after routing: the four partitions at the corners (the east pair mirrored), the source-table and throttle-queue memories on the spine. The picture is made by `make pictures` (flow/picture.py) from the GDS of the commit named in the table below.

## Targets and results

**Not signed off.** Neither level has given SIGNOFF PASS. The RTL is frozen at commit 0a47c93. The layout figures below come from one flow run of commit 56891a3 at both levels (the flow is repeatable: reruns gave the same figures), and the sign-off figures from the whole runs named in the last column.

| target | limit | cmu_partition | genil_cmu | from |
|---|---|---|---|---|
| setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +6.6 ps | +13.3 ps | flow, routed and extracted (the top after its routed ECO); the partition's last whole sign-off run, on the grid before, read +2.5 ps |
| hold at FF, 8 ps uncertainty | >= 0 | +9.8 ps | +9.5 ps | same flow run; the partition's last whole run read +9.7 ps |
| setup and hold across the hierarchy | >= 0 | | +0.8 / +10.4 ps, crossings +3.2 / +16.0 ps | run *Flat timing on the balanced view and the top ECO* (`make flat-timing`) |
| router violations, antenna, wiring faults | 0 | 0, 0, 0 | 0, 0, 0 | same flow run |
| DRC | no class beyond a stock block's | pass | 6 markers of M4.S.2 at the partitions' west pins | partition: whole run of commit 257c0dd; top: first whole run (commit ae1efb2) |
| static drop on each rail | 0.4% / 2.0% | 0.435% (VDD), 0.472% (VSS) | 1.68% without the partitions' power | partition: sign-off power and drop run on this layout (run *Partition supply grid for the drop limit*); top: first whole run, which counted the partitions at 0 mW |
| power of the workload | | 105.5 mW (about 90 mW in memories) | 30.4 mW of its own | same runs |
| clock-pin slew at TT | <= 60 ps | 30.2 ps | 23.6 ps | flow run, `final.clocks` |
| port registers from the mean clock at SS | <= 35.45 ps | 11.0 ps | 3.4 ps | flow run, `final.clocks` |
| SLVT share of cells | <= 35% | 28.4% | 7.3% | flow run |
| outline and utilization | 62% (partition) | 114.9 x 198.7 um, 61.8% | 336.5 x 406.1 um, 74.9% (partitions as macros) | flow run |
| scan chains, length spread | 16 and 8, <= 2% | 16, 0.20% | 8, 0.26% | flow run, `final.chains` |
| synthesized cells | 144,000 and 64,000 (locked) | 61,292 | 10,883 | whole sign-off runs (size check) |
| events absorbed per cycle | 32 | 32.000 | | testbench `test=workload` in the whole sign-off runs |
| depth sample to credit word | <= 12 cycles | 9 | | testbench `test=credit_latency`, same runs |
| congestion decision to message | <= 16 cycles | 8 | | testbench `test=decision_latency`, same runs |
| coverage, lines and branches | 90% | 98.1%, 98.7% | 97.7%, 95.5% | partition: whole run of commit 257c0dd; top: coverage run of commit 78e0cf1, before the last bench changes |
| mutants caught | 85% of 30 | 28 of 30 (93%) | 27 of 30 (90%) | partition: whole run of commit 257c0dd; top: mutant run on the bench of commit 32b65ee |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst, with the measured outline and the RTL freeze), interface (doc/interface.rst), integration notes and the design review table (doc/design_review.rst).
- RTL of both levels at full size, with `QUEUES_PER_PORT` at 8, frozen at commit 0a47c93.
- Self-checking testbench with a reference model: all eleven runs pass on the RTL and on both netlists of each level (sign-off's gatesim), with coverage and mutants over their bars at both levels.
- Flow from synthesis to routed GDS at both levels, with scan chains stitched by placement (every chain ends in a lockup latch), partition views written one corner per session, and a routed ECO at the top.
- Whole sign-off runs of both levels on record (runs/signoff.csv, run *First whole sign-off runs of both levels*), with the partition's second whole run on the current grid.
- Four-state reset check, equivalence of each level's routed netlist with the RTL, the floorplan and scan check, flat timing across the hierarchy in every mode and corner, and the scan shift simulation through all 72 chains (`make scan-shift`, about 20 minutes).

Open (each has a row in signoff/pending):

- The partition's static drop is 0.75% against 0.4%. The worst pins stand beside the memory clock buffers west of the west memory column, where the rails are fed from one M5 strap only (run *Partition supply grid for the drop limit*).
- The top's drop has not yet been judged with the partitions' own power (106 mW each); the second whole run of the top is the first that can.
- Six M4 spacing markers (M4.S.2) at the partitions' west pins in the top's DRC sample.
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
