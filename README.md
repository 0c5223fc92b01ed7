# Genil-CMU

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, in ASAP7 at 1.41 GHz (709 ps). Every core cycle each port hands it a 64-bit event. The block bins the event's latency into a per-port histogram, tracks the depth of the port's queues with moving averages and hysteresis detectors, and paces the port with a 16-bit credit word. The top adds congestion up across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them on a 128-bit stream. Configuration and readout use the chip's register ring, and production test has full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port. The block is four copies of one hardened partition (`cmu_partition`) around a top-level spine (`genil_cmu`).

![Top level after routing](doc/layout_genil_cmu.png)

The top after routing: the four partitions at the corners (the east pair mirrored), the source-table and throttle-queue memories on the spine. The picture is made by `make pictures` (flow/picture.py) from the GDS of the commit named in the table below.

## Targets and results

**Not signed off.** The sign-off command has not yet given SIGNOFF PASS at either level; what is open is listed below and in `signoff/pending`.

| target | limit | cmu_partition | genil_cmu | from |
|---|---|---|---|---|
| setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +7.5 ps | +31.0 ps | flow, routed and extracted, run *Memory clock pins on buffers of their own* and the top rerun of commit 722544f |
| hold at FF, 8 ps uncertainty | >= 0 | +6.4 ps | +5.6 ps | same runs |
| setup and hold across the hierarchy | >= 0 | | +38.8 / +16.9 ps on crossing paths | run *First flat timing across the hierarchy* (layouts before the clock fix) |
| router violations, antenna, wiring faults | 0 | 0, 0, 0 | 0, 0, 0 | same runs as setup |
| clock-pin slew at TT | <= 60 ps | 22.8 ps | 23.5 ps | same runs, `final.clocks` |
| port registers from the mean clock at SS | <= 35.45 ps | 15.9 ps | 2.8 ps | same runs, `final.clocks` |
| SLVT share of cells | <= 35% | 25.7% | 9.0% | same runs |
| utilization | 62% (partition) | 62.7% | 74.8% (partitions as macros) | same runs |
| outline | 1.7:1 partition | 114.9 x 198.7 um (1.73:1) | 336.5 x 406.1 um | same runs |
| scan chains, length spread | 16 and 8, <= 2% | 16, 0.20% | 8, 0.3% | same runs, `final.chains`; shift simulation passes every chain (run *First scan shift through every chain*) |
| synthesized cells | 144,000 and 64,000 (locked) | 61,292 | 9,600 | run *First synthesis and the sizing parameter* |
| events absorbed per cycle | 32 | 32.000 | | testbench `test=workload`, RTL, commit 0a47c93 |
| depth sample to credit word | <= 12 cycles | 9 | | testbench `test=credit_latency`, same commit |
| congestion decision to message | <= 16 cycles | 8 | | testbench `test=decision_latency`, same commit |
| static IR drop | 0.4% / 2.0% | not measured | not measured | the workload on the final netlist ran past the sign-off time-out |
| mutants caught | 85% of 30 | 73% | 83% | CI's sign-off mutant runs on commit f439643 |

## What is closed and what is open

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration notes and the design review table (doc/design_review.rst).
- RTL of both levels at full size, with `QUEUES_PER_PORT` at 8.
- Self-checking testbench with a reference model: all eleven runs pass on the RTL in the simulator and in the sign-off command's bench check.
- Flow from synthesis to routed GDS at both levels, with scan chains stitched by placement, partition views written one corner per session, and the floorplan, scan and Vt targets held by scripts/check_floorplan.py and scripts/count_vt.py.
- Four-state reset check on the RTL and on the synthesized netlists, and equivalence of each level's routed netlist with the RTL.
- Scan shift simulation through all 72 chains on the final netlists (`make scan-shift`, about 20 minutes), flat timing across the hierarchy (`make flat-timing`) and the IR sharing check (`make ir-share`, which fails until sign-off gives an IR figure).

Open (each has a row in signoff/pending, or is named here):

- Mutants: 25 of 30 caught over all modules at the top and 22 of 30 over the partition's modules, against 26. The survivors are listed in the pending rows. Two of the top's show only with a faulty memory, and the partition's need tests aimed at them.
- Coverage, the gate-level runs of the bench, power and IR have no figure from a passing bench yet: the partition's whole run of 2026-12-25 used the bench before its test-port fix, and the workload on the final netlist ran past the sign-off time-out.
- The partition's timing view puts its insertion delay about 30 ps later than flat timing measures (run *First flat timing across the hierarchy*).
- The top level has not had a whole sign-off run, and the partition's last whole run is older than the clock and scan-input fixes.
- RTL freeze is not declared.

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
