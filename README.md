# Genil-CMU

Genil-CMU is the telemetry and congestion management unit of a 32-port CXL switch, in ASAP7 at 1.41 GHz (709 ps). Every core cycle each port hands it a 64-bit event. The block bins the event's latency into a per-port histogram, tracks the depth of the port's queues with moving averages and hysteresis detectors, and paces the port with a 16-bit credit word. The top adds congestion up across all 32 ports, keeps rate state for 4,096 sources and sends throttle messages back to them on a 128-bit stream. Configuration and readout use the chip's register ring, and production test has full scan, memory BIST on all 43 macros and an IEEE 1149.1 test port. The block is four copies of one hardened partition (`cmu_partition`) around a top-level spine (`genil_cmu`).

![Top level after routing](doc/layout_genil_cmu.png)

The top after routing and the ECOs of releases 1.2 and 1.2.1, drawn whole: the four partitions at the corners (red, the east pair mirrored), the source-table and throttle-queue memories on the spine (blue), and the M8 and M9 supply mesh. doc/layout_cmu_partition.png shows the partition. Both pictures are made by `make pictures` (flow/picture.py) from the GDS of release 1.2.1's build named below; at this scale they are the same as release 1.2's.

## Targets and results

**Release 1.3 (scan test patterns) is not released: its release run did not complete.** The second attempt, `make signoff` from a clean checkout of commit 12e827a with an empty build folder (runs/signoff_06_release_1_3.rst), rebuilt final netlists identical to release 1.2's, gave release 1.2's sign-off verdicts and own-check figures again, and generated both pattern sets, identical to those of the first runs. In that run the partition's set passed its gate-level check: 224 of its 9,604 patterns sampled, 0 miscompares, the flipped bit failing, and 100 injected faults (50 detected) miscomparing exactly as the generator states. The gate-level check of the top's set could not finish beside the rest of the run (0.45 cycles a second a process, about five more hours) and was stopped, so that run fails on it. The top's 73 sampled patterns then passed the good machine in a run of their own on the same files (no miscompare, the flipped bit failing). The run of its 100 injected faults was started on the idle machine at the end of the session and stopped unfinished. Every scan coverage target is missed. `signoff run --release` and `make handoff` with the STIL files were not run for 1.3. The first attempt (commit 491c811) failed at once on a race between the makes that sign-off now runs side by side, fixed in 12e827a. That work changes no layout, and its patterns, generated from release 1.2's final netlists, serve release 1.2.1, whose netlists are the same byte for byte.

**Not signed off.** Release 1.2.1 is the build of commit 59d01a9: release 1.2 (commit e822458) with one clock net of the top, `clknet_5_1_0_clk_core`, routed again on M6 and M7 by the ECO stage, so that the slew at its far load, `clkbuf_6_2_0_clk_core/A`, is under the SDC's 60 ps on clock paths with the sign-off command's parasitics (58.1 ps at SS, where release 1.2 read 62.4 ps). Against release 1.2 it is a metal-only change: cells, places, fill, pins and the supply grid are kept, and 24 nets change their wires. Release 1.2 is release 1.1 (commit a57813e) with one change of the top's register crossing, applied as an ECO on release 1.1's final database of the top. The partition signs off (SIGNOFF PASS, and `signoff run --release` passes), and the whole run of the ECO's top (signoff/genil_cmu_eco.toml) is OPEN on its DRC of the partitions' memories alone, a fault of the sign-off command (below), with its [frozen] check against release 1.1 and every goal passing. The top misses its locked share of the static drop (1.47% against 1.4%) once each partition draws its current at its landings, which the project's own check measures, as in release 1.1. Every figure below comes from the build of commit 59d01a9 in the session of 2026-12-28, in a build folder that was empty at its start: `make route views eco`, the whole sign-off runs of both levels (`make signoff-partition`, `make signoff-eco`, runs/eco_02_clock_net.rst and runs/signoff.csv) and the own checks on their results, unless the last column names another run. That build was not a clean checkout's `make signoff`: the scan patterns of release 1.3 were not generated in it.

| target | limit | cmu_partition | genil_cmu (ECO) | from |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 passed | OPEN, 29 passed, open: drc (tool) | whole runs |
| release bars (`signoff run --release`) | pass | PASS, 29 passed | FAIL, 30 passed; failed: drc (its pending row does not hold at a release) | release runs on the same GDS |
| ECO against release 1.1 ([frozen]: ports, pins, pin order, outline, clock tree, placement) | kept | | pass; 1 cell added, 1 removed (listed), 0 moved, 32 nets changed (the crossing's 11, the clock net, 20 neighbours) | whole run, goals |
| a register access executed and answered once across resets | pass | | `access_once` passes on the RTL and both netlists, fails on the frozen RTL | testbench, gatesim, `make eco-test-frozen` |
| setup at SS, 5% OCV, 21 ps uncertainty | >= 0 | +8.3 ps | +40.0 ps | whole runs |
| hold at FF, 8 ps uncertainty | >= 0 | +10.0 ps | +6.7 ps | whole runs |
| setup and hold across the hierarchy, every mode | >= 0 | | +6.2 / +8.0 ps, crossings +26.3 / +12.6 ps | `make flat-timing`, 15 sessions |
| partition outputs' slew at SS, flat | <= 90% of 320 ps | | 72.5 ps | `make flat-timing` |
| clock-pin slew, every mode and corner, the sign-off runs' parasitics | <= 60 ps | 52.2 ps (SS) | 58.1 ps (SS) at `clkbuf_6_2_0_clk_core/A`; 52.3 (TT), 50.1 (FF) | `make clock-slew`, 27 runs |
| router violations, antenna, wiring faults | 0 | 0, n/a, 0 | 0, n/a, 0 | whole runs, ECO stage |
| DRC | no class beyond a stock block's | 0 | 3,870 of M4.W.3, all on the partitions' memory supply pins (tool: see below) | whole runs, `make drc-nested` |
| slew, capacitance, fanout | Liberty's | pass | pass | whole runs |
| static drop on each rail, sign-off command | 0.9% / 1.4% | 0.57% (VDD), 0.59% (VSS) | 0.94% (VDD), 0.92% (VSS), each partition tied to one node | whole runs |
| static drop of the top, each partition drawn at its landings | 1.4% | | 1.47% (VDD), 1.38% (VSS); spine 1.09%, 1.30%; over `u_part0` to `u_part3` 1.47, 1.42, 1.44, 1.44% (VDD) and 1.38, 1.36, 1.35, 1.33% (VSS) | `make ir-landings` |
| drop shares with the 0.1% reserve | <= 2.4%, 3% at 1.25 times | | fail on the top's share; sum of the two worst places 2.16%; worst partition cell with the top around it 2.06%, 2.58% at 1.25 times | `make ir-share` |
| power of the workload (BIST, all engines running) | | 118.7 mW (90.8 mW in memories) | 506.0 mW, partitions included | whole runs |
| port registers from the mean clock at SS | <= 35.45 ps | 24.1 ps | 3.9 ps (clk_core) | whole runs |
| SLVT share of cells | <= 35% | 23.6% | 9.2% | `make vt-count` |
| outline | 114.9 x 198.7 um, 336.5 x 406.1 um | 22,835 um2, 62.7% | 136,657 um2, 75.1% (partitions as macros) | whole runs |
| histogram memories between the bump rows | outer column within the window | outer 28.08 to 171.84 um, inner 6.48 to 169.68 um (window 28.04 to 170.68 um) | | floorplan log, `make check-floorplan` |
| scan chains, length spread | 16 and 8, <= 2% | 16 x 500-501, 0.2% | 8 x 378-379, 0.3% | `make check-floorplan` |
| scan shift through all 72 chains | pass | | pass, 72 chains (broken case fails) | `make scan-shift` on the final netlists |
| four-state reset check, equivalence | pass | pass | pass, against the patched RTL | `make reset-check`, `make equiv` |
| synthesized cells | 144,000 and 64,000 (locked) | 61,292 | 10,867 | whole runs (size check) |
| events absorbed per cycle | 32 | 32.000 | | testbench `test=workload` |
| depth sample to credit word | <= 12 cycles | 9 | | testbench `test=credit_latency` |
| congestion decision to message | <= 16 cycles | 8 | | testbench `test=decision_latency` |
| coverage, lines and branches | 90% | 98.5%, 99.1% | 98.3%, 97.1% | whole runs |
| mutants caught (all, control) | 85%, 70% | 30 of 30, 20 of 20 | 29 of 30, 18 of 20 | whole runs |
| hand-off views read back | all | 27 views of both levels pass, the top's from the ECO of 1.2.1; the STIL step not run (no patterns in this build) | | `make handoff` |
| scan stuck-at test coverage (specification's test target) | >= 99% each level and block | 85.68% (inputs at X) | 95.43% (own cells); block 86.11% | runs/atpg_01_scan_patterns.rst, commits 788c483 and 07d6c7b; the same patterns in the release run of 1.3 at commit 12e827a |
| scan transition test coverage, clk_core, launch on capture | >= 90% each level and block | 10.96% (inputs at X) | 53.62%; block 12.54% | as above |
| scan patterns, test time at 100 MHz shift | | 9,604 | 2,062; block 11,666, 58.8 ms, 1,572 Mbit | as above |
| scan patterns in gate-level simulation through the real chains, 100 faults injected a level | pass | pass: 224 of 9,604 sampled, 0 miscompares, flipped bit fails; 100 faults as stated (release run of 1.3, commit 12e827a) | good machine: 73 of 2,062 sampled, 0 miscompares, flipped bit fails (a run of its own on the release run's files; stopped in the release run); injection not finished; the partition's set at the top not run | `make atpg-check`, runs/signoff_06_release_1_3.rst |

## What is closed and what is open

Release 1.2.1 changes these since release 1.2 (commit e822458):

- The SDC of every mode limits the slew on clock paths to 60 ps, which the sign-off command does not report. In release 1.2's top, with the sign-off command's parasitics, `clkbuf_6_2_0_clk_core/A` read 62.4 ps at SS in all five modes (func, shift, capture, mbist, tap), 58.2 ps at TT and 56.5 ps at FF. Its net, `clknet_5_1_0_clk_core`, joins a BUFx24 to two clock buffers 103 um south and north of it, and the north leg ran on M5. The ECO stage now takes each net of `ECO_CLOCK_NETS` (Makefile) off its wires and routes it again kept to `ECO_CLOCK_NET_LAYERS`, here M6 and M7, whose resistance a micron is about two thirds of M5's: 58.1 ps at SS, 52.3 ps at TT and 50.1 ps at FF at the top's worst clock pins. The router moved the wires of twenty neighbouring nets to make room; cells, places, fill, pins and the supply grid are release 1.2's, and the netlist is release 1.2's byte for byte (doc/integration.rst, *Release 1.2.1*; runs/eco_02_clock_net.rst).
- `make clock-slew` reads, for each corner, the parasitics that each level's sign-off run extracted (`PARTITION_RUN`, `TOP_RUN`) in place of the router's, whose extraction cuts a long wire into many short segments and read 51.8 ps at that pin where the sign-off command's read 62.4 ps. It fails where a run is missing, lacks a corner or was made on another final DEF (tests/cases/clock_slew_inputs, in CI), and `make signoff` runs it after the sign-off runs.
- The ECO's goals follow the new route: at most 32 nets changed against release 1.1, and setup at least +40.0 ps at SS, since the faster wire brings the clock of `clkbuf_6_2_0_clk_core`'s branch 2.2 ps earlier and the top's worst setup path, from `u_part2` into `u_aggregator.count_east[4][4]`, is captured there (+42.2 ps in release 1.2). Hold stays at +6.7 ps.

Work toward release 1.3 since release 1.2, none of it changing a layout:

- Review rows T1 (the memories have no test path, so the generator takes each macro as an X source whose inputs are unobserved and reports the faults lost there by memory and by class) and T2 (one clock a capture: stuck-at patterns pulse `clk_core`, `clk_ring` or `tck` alone, launch-on-capture patterns pulse `clk_core` twice at 709 ps), with the test notes' scan table, the plan's mode table and the capture constraints' comments corrected (doc/design_review.rst, doc/test.rst *Scan patterns*).
- The project's own scan test pattern generator (scripts/atpg/): the final netlists with the kit's Liberty, chains traced and held to the flow's reports, stuck-at and transition faults collapsed by equivalence, random patterns with bit-parallel fault simulation, SAT (python-sat) on each fault left, compaction. It matches six small circuits whose every fault class was worked out by hand, and a planted wrong class fails (`make atpg-cases`, in CI).
- Both sets in STIL at the top's pins, built and read back by `make handoff` (scripts/stil_write.py, scripts/check_stil.py), with failing cases in CI.
- `make atpg-check`: a sample of each set shifted through the real chains in Icarus and 100 drawn faults a level forced, in one group whose fan-out cones are disjoint (the check fails with fewer than 100, or fewer than 50 detected or 50 others), with its hand case in CI. The partition's first 32 patterns also run at the top in all four copies. `--injected-only` splits a sample's check into a good-machine run and an injection run.
- `make signoff` runs each level's generator and then its gate-level check in the background beside the sign-off runs, then the partition's set at the top, the hand cases and the targets. The side-by-side makes write their content stamps and the generator's engine each to a file of their own, so they no longer race (the first release attempt failed on that).

CI passes on a clean clone of commit 59d01a9 (`ci: 17 passed, 0 failed`, 47 minutes beside the project's own checks, with the clock-slew check's failing cases), as it did on commits 35d235b (48 minutes), acc318a (20 minutes), 12e827a and 572c41f; the later commits change only doc/, runs/ and this README.

Open for release 1.3 (signoff/pending):

- The release run itself: `make signoff` from a clean checkout must end with the gate-level check of both sets, then `--release` on both levels and `make handoff` with the STIL files.
- The gate-level check of the top's set (row atpg-check). Its good machine passed in a run of its own on the release run's files (2.0 hours at 14 processes), its injection was stopped unfinished, it was stopped in the release run itself, where it would have needed about five more hours beside the rest, and the partition's first 32 patterns at the top were not run. A release run needs the top's check with the machine to itself after the sign-off runs, or smaller pattern sets (signoff/pending).
- Every coverage target is missed (row atpg-targets, with the causes and the changes that would recover them).

Release 1.2 changes these since release 1.1 (commit a57813e):

- The core side of the register crossing cleared its orphan flag only on a later response, so after a ring reset that cut an access the next access was executed twice (review row E1). The fix clears the flag when a response arrives or no access runs. The frozen RTL and testbench are unchanged, and the fix and the new test are patches in eco/ that `make eco` applies to a copy.
- `make eco` synthesizes the patched top, finds the one register input whose function changed (`u_crossing.core_orphan`), matches its new input cone against the released top's routed netlist, and applies the difference to release 1.1's final database as a readable list: one OR4 added on filler sites beside the crossing, three gates rewired in place, one OA211 removed. Only the ten nets that gained or lost a pin were routed again, then fill, GDS and the top's views. The released top has no spare cells, so the change touches the base layers (doc/integration.rst, *Release 1.2*).
- The ECO's own configuration (signoff/genil_cmu_eco.toml) keeps the top's locked limits, names the patched RTL and testbench, and holds a [frozen] table against release 1.1's final DEF: ports, pin shapes and order, outline, clock tree and placement kept, with the removed OA211 as its one exception. Its goals bound the cells added, removed and moved and the nets changed, and hold setup and hold at release 1.1's worst figures.
- The testbench run `access_once` (in the run `ring_resets,access_once`, since the bench keeps twelve runs) checks at the pins that every register access is answered once and not executed twice, across ring resets, core resets and both, cut into reads and writes at every core cycle of an access (doc/test.rst, *Register accesses across resets*). It fails on the frozen RTL (`make eco-test-frozen`) and passes on the patched RTL and, in gate-level simulation, on its synthesized netlist and the ECO's netlist.
- Interface notes: lowering `WEIGHT` under a deep queue wraps the 20-bit average until the accumulator settles, and the bound under which software may lower it; `ring_out_valid` is low from the first `clk_ring` edge of a ring reset (review row E2).

Closed:

- Specification (doc/plan.rst), interface (doc/interface.rst, with the outcomes at the pins and in the registers, the ring node's 40-cycle response bound under its condition of an idle input cycle after each packet, and the first counted event and paced credit word after a core reset), integration notes (doc/integration.rst, with when the first register access may follow each reset), test notes (doc/test.rst) and the design review table (doc/design_review.rst, rows R1 to R11, S1 to S4, I1, P1 to P5, B1 to B3, C1 to C4, E1, E2, T1 and T2).
- RTL of both levels at full size, frozen at commit 0a47c93, with the crossing's fix of release 1.2 as a patch (eco/cmu_reg_crossing.patch).
- Self-checking testbench with a reference model: twelve runs, all passing on the patched RTL and on both netlists of each level (gatesim), including a 10,000-cycle all-port phase, BIST with injected memory faults, and `access_once`.
- Flow from synthesis to routed GDS at both levels, as for release 1.1, and the ECO stage on the top's final database. CI holds each routed level to its flow checks (`make check-partition`, `make check-top`), which pass only when the router session exited with 0, its report ends in the end line written after the last verdict, and no verdict is FAIL (scripts/flow_checks.sh); a report cut after its first verdicts, an empty report, a FAIL verdict, a failed session and a missing report fail (tests/cases/flow_checks_*, in CI).
- The partition, signed off: SIGNOFF PASS in the release run of 1.2 and in the whole run of release 1.2.1's build, and its release run passes in both.
- The ECO of the top: its whole run is OPEN on the sign-off command's DRC fault alone, with its [frozen] check and every goal passing (runs/eco_01_register_crossing.rst for release 1.2, runs/eco_02_clock_net.rst for 1.2.1).
- Hand-off views (`make handoff`): GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, the top's from the ECO, each read back by `scripts/check_views.py`.
- The project's own checks on the ECO's top pass: flat timing in every mode and corner, clock-pin slew with the sign-off runs' parasitics (58.1 ps at SS against 60 ps, at `clkbuf_6_2_0_clk_core/A` in every mode), scan shift through all 72 chains, the four-state reset check, equivalence, the floorplan and scan check, the nested DRC and the Vt count. The drop shares fail on the top's share alone (below).

Open (each has a row in signoff/pending, or is listed here):

- The top's drop share, unchanged by the ECOs. With each partition drawing at each landing the current that its own run puts through it, the top reads 1.47% on VDD (over `u_part0`, above the inner histogram column's south end, and 1.42% to 1.44% over the outer column on the other copies) and 1.38% on VSS, against 1.4%. The sum of both levels' worst places with the reserve is 2.16% against 2.4%, and the worst partition cell with the top around it 2.06% with the reserve (2.58% at 1.25 times, against 3%). The sign-off command's own analysis joins every supply pin of a partition to one node and reads 0.94%.
- The top's DRC sample has 3,870 markers of M4.W.3, all on the supply pins of the memories inside the partitions, which the top's DRC leaves empty. This is listed as a fault of the sign-off command (run again with signoff 1.6d in the release run of 1.2, the second release run of 1.3, alone on the ECO's top rebuilt from a clean checkout of commit acc318a, and in the whole and release runs of 1.2.1, same result), and `make drc-nested` stands in.
- The clock-pin slew of the top leaves 1.9 ps to the limit at SS. Flat timing (`make flat-timing`) and the hand-off SPEF take the router's extraction, which reads less slew at the far end of a long wire than the sign-off command's (51.8 against 62.4 ps at `clkbuf_6_2_0_clk_core/A` on release 1.2's top), so a slew or delay that sits near a limit there may read worse in sign-off's extraction.
- The ECO's goal on timing holds the worst setup and hold, but not every path alone: for release 1.2, a one-off per-endpoint comparison against release 1.1 (not repeated for 1.2.1) found endpoints outside the fan-out of the rerouted nets up to 0.9 ps worse in setup (76.7 ps or more left) and 0.2 ps in hold (12.1 ps or more left), most likely from the new wires' coupling (runs/eco_01_register_crossing.rst).
- `access_once` tells two executions from one by the answer time at the pins, one ring cycle apart for a partition access, because the bench may not reach inside the design. A second execution of the cut access itself can't be seen at the pins.
- The twelve testbench runs took 50.5 s together when timed one after the other on the loaded machine (48.0 s without `access_once`), above the 40 s that the sign-off command advises for all runs; its bench check passed.
- Three surviving mutants of the top change no pin (doc/test.rst, *Mutants*); the bars pass with them.

## Building

```
make synth        # both levels
make route        # partition, its views, then the top, to routed DEF, ODB and GDS
make pictures reports
make handoff      # hand-off views in build/handoff, read back
make ci           # the test command: what CI runs (see .ci/run)
make eco          # release 1.2's patches applied to a copy, and the ECO on the top's final database, with release 1.2.1's clock net
make eco-test-frozen   # the new test against the frozen RTL, which must fail it
make signoff      # every level from the sources to GDS and the ECO, the sign-off command on the partition and the ECO's top, and the own checks on the ECO's top, the scan patterns and their checks
make atpg         # scan test patterns of both levels from the final netlists, in build/atpg
make atpg-targets # the coverage of both sets against the test targets
make atpg-check   # a sample of each set and the drawn faults in gate-level simulation (hours)
make atpg-cases   # the generator against its hand-classed small circuits
```

Results go to `build/` (a plain folder, or a link to a cache folder, never committed). A stage is redone only when the content of its inputs changes. The tools are the installed synthesis tool, router, simulator and equivalence checker (tools/README.rst names them, their versions and which runs each step), Verilator, Icarus Verilog, KLayout, OpenROAD (its timer, and its drop solver for `make ir-landings`), g++ and the Python package python-sat 1.9.dev27 (which .ci/run installs) for the scan pattern generator, and the sign-off command `signoff`, whose verdict is the project's sign-off: `signoff run signoff/cmu_partition.toml`, then `signoff run signoff/genil_cmu_eco.toml` for the top of releases 1.2 and 1.2.1 (`signoff/genil_cmu.toml` signs off release 1.1's top). Where the command can't serve the design, the pending row's reason starts with 'tool:' and an own check stands in: the top's DRC fills only the top's own memories with their LEF pins, and `make drc-nested` holds every M4.W.3 marker that this leaves to a memory supply pin inside a partition. The command also does not report clock-path slew, which `make clock-slew` measures on the parasitics that each level's sign-off run extracted, for each corner. Its drop analysis of the top joins every supply pin of a partition to one node, so `make ir-landings` analyses the top again with each partition drawing at each landing the current of its own run, by the same solver.

## Layout of the repository

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds behavioural models of the memories with the kit's pin names and injectable faults |
| tb/ | testbench and reference model; tb/run.sh builds and runs it (`--faults` runs each memory fault alone) |
| eco/ | release 1.2's patches of the RTL and the testbench, applied to a copy by `make eco` |
| constraints/ | SDC by level and mode |
| flow/ | layout stages in Tcl, one script per stage, the supply grids, bump and landing sources, and the hand-off views |
| tools/ | tool command lines, synthesis script, hooks and tool notes |
| signoff/ | sign-off configurations, the locked limits and signoff/pending |
| designs/ | design descriptions for the sign-off command |
| scripts/ | the project's own checks, the scan pattern generator (scripts/atpg/), the STIL writer and reader, and the CI driver |
| tests/ | reset-check, scan-shift and pattern-check harnesses, the generator's hand-classed circuits, and the bad inputs on which the own checks must fail |
| doc/ | plan, interface, integration notes, test notes, design review |
| runs/ | table of runs and a record of each run that decided something |
