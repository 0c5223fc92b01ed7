#!/bin/bash
set -u
cd "$(dirname "$0")/.."
cases=tests/cases
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs=(--lef "$kit/asap7_tech_1x_201209.lef" --lef "$kit/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$kit/fakeregfile_128x64.lef" --lef "$kit/fakeram_256x64.lef"
      --lef "$kit/fakeram_256x128.lef" --lef "$kit/fakeram7_2048x39.lef" --lef "$cases/cmu_partition_abstract.lef")
errors=0

# A case passes when the command exits with the given status and prints the given line, so a bad
# case that fails for another reason is caught.
expect() {
  local status=$1 line=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local got=$?
  if [ "$got" -eq "$status" ] && grep -qF -- "$line" <<<"$output"; then
    echo "ok    $line  ($*)"
  else
    echo "WRONG exit $got, wanted $status and '$line'  ($*)"
    sed 's/^/      /' <<<"$output"
    errors=$((errors + 1))
  fi
}

# VT SHARE
expect 0 "PASS vt" python3 scripts/count_vt.py $cases/vt_within.v
expect 1 "FAIL vt: SLVT share 40.0%" python3 scripts/count_vt.py $cases/vt_over.v
expect 1 "FAIL vt: SLVT share 40.0%" python3 scripts/count_vt.py $cases/vt_over.def
expect 1 "FAIL vt: unparsed statement" python3 scripts/count_vt.py $cases/vt_unparsed.v
expect 1 "FAIL vt: COMPONENTS states 6" python3 scripts/count_vt.py $cases/vt_miscounted.def
expect 1 "FAIL vt: cannot read" python3 scripts/count_vt.py $cases/vt_absent.v

# ECO CHANGE
# An AND gate into a register becomes an OR. A netlist that only swaps the gate's inputs changes
# no function and must fail, and so must a cell that no Liberty view describes.
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
eco_change() { python3 flow/top/eco_change.py --routed $cases/eco_routed.v --def $cases/eco_routed.def \
  --synth "$@" --liberty $liberty/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $liberty/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  --out "${TMPDIR:-/tmp}/eco_case_changes.txt"; }
expect 0 "eco change: u_r/D, 1 cells added, 0 reused in place, 1 removed" eco_change $cases/eco_synth_or.v
expect 1 "eco change: FAIL no register or macro input differs" eco_change $cases/eco_synth_same.v
expect 1 "no Liberty view gives the pins of AND2x2_CASE_ONLY" eco_change $cases/eco_synth_unknown.v

# PARTITION FLOORPLAN
# The reduced partition holds its macros and chains but few cells, so it is held to its own utilization.
partition() { python3 scripts/check_floorplan.py partition "$@" "${lefs[@]}" --routing-layers M2-M6 \
  --bump-pitch 50 --bump-pad 16 --middle-channel 8.64; }
expect 0 "PASS floorplan partition" partition $cases/floorplan_partition_reduced.def --utilization 14
expect 1 "FAIL utilization" partition $cases/floorplan_partition_reduced.def
expect 1 "FAIL pin_sides" partition $cases/floorplan_partition_pin_side.def --utilization 14
expect 1 "FAIL pin_sides" partition $cases/floorplan_partition_band.def --utilization 14
expect 1 "FAIL macro_orientation" partition $cases/floorplan_partition_orientation.def --utilization 14
expect 1 "FAIL macro_columns" partition $cases/floorplan_partition_one_column.def --utilization 14
expect 1 "FAIL halos" partition $cases/floorplan_partition_halo.def --utilization 14
expect 1 "FAIL pin_layers" partition $cases/floorplan_partition_layer.def --utilization 14
expect 1 "FAIL chain_balance" partition $cases/floorplan_partition_chains.def --utilization 14
expect 1 "FAIL m6_bands" partition $cases/floorplan_partition_bands.def --utilization 14
expect 1 "FAIL floorplan: COMPONENTS states" partition $cases/floorplan_partition_truncated.def --utilization 14
expect 1 "FAIL floorplan: cannot read" partition $cases/floorplan_partition_absent.def
expect 1 "FAIL routing_layers" python3 scripts/check_floorplan.py partition $cases/floorplan_partition_reduced.def "${lefs[@]}" \
  --routing-layers M2-M7 --utilization 14

# The small hand-made cases below hold only what their rule needs, so they fail other items too.
expect 1 "FAIL macro_orientation: 1 histogram macros off their column's orientation (outer N, that is R0, pins west; inner FN, that is MY, pins east), such as g_port_2__u_port.u_histogram.u_ram.u_macro FN in the outer column" \
  partition $cases/floorplan_partition_outer_mirrored.def --utilization 14
expect 1 "FAIL macro_ports: 2 histogram macros more than 28.4 um from the middle of their port's band (one band of 26.2 um, or the way into the bump rows' window from 14.32 to 195.68 um, and a grid step), such as g_port_0__u_port.u_histogram.u_ram.u_macro +157.0 um" \
  partition $cases/floorplan_partition_port_far.def --utilization 14
# Port 0's macro 29.6 um from its band's middle: on this 210 um case the window leaves the end
# macros within a band, so only the band and a grid step allow for it.
expect 1 "FAIL macro_ports: 1 histogram macros more than 28.4 um from the middle of their port's band (one band of 26.2 um, or the way into the bump rows' window from 14.32 to 195.68 um, and a grid step), such as g_port_0__u_port.u_histogram.u_ram.u_macro +29.6 um" \
  partition $cases/floorplan_partition_port_window.def --utilization 14
# Without the bump grid the window, and with it the bound, is unknown.
expect 1 "FAIL floorplan: the partition's check needs --bump-pitch" python3 scripts/check_floorplan.py partition \
  $cases/floorplan_partition_reduced.def "${lefs[@]}" --routing-layers M2-M6 --utilization 14
expect 1 "FAIL supply_pins: 2 supply pins (VDD, VSS), wanted for power and ground on M6; VDD has shapes on M5 only" \
  partition $cases/floorplan_partition_supply_layer.def --utilization 14
expect 1 "FAIL chain_count: 1 chains of this level from scan_in to scan_out (16 planned, 0 to 15), 0 through partitions; scan_in[0]: scan_out[1]" \
  partition $cases/floorplan_partition_chain_crossed.def --utilization 14
expect 1 "FAIL wire_layers: 1 of 2 wired signal nets reach above M6 (wires and vias; above it only supply), such as high on M7" \
  partition $cases/floorplan_partition_wire_layer.def --utilization 14
expect 1 "FAIL m6_wires: the partition 99.9% of its M6 tracks free of signal wires, 1 signal shapes in its bands" \
  partition $cases/floorplan_partition_band_wire.def --utilization 14
expect 1 "FAIL m6_wires: the partition 0.0% of its M6 tracks free of signal wires, 0 signal shapes in its bands" \
  partition $cases/floorplan_partition_tracks_taken.def --utilization 14
expect 1 "FAIL floorplan: via VIA5X is in neither the DEF nor a LEF" partition $cases/floorplan_partition_unknown_via.def

# TOP FLOORPLAN
top() { python3 scripts/check_floorplan.py top "$@" "${lefs[@]}" --routing-layers M2-M7; }
expect 0 "PASS floorplan top" top $cases/floorplan_top_reduced.def
expect 1 "FAIL partitions" top $cases/floorplan_top_orientation.def
expect 1 "FAIL port_order" top $cases/floorplan_top_order.def
expect 1 "FAIL pin_sides" top $cases/floorplan_top_side.def
expect 1 "FAIL spine_macros" top $cases/floorplan_top_spine.def
expect 1 "FAIL m6_bands" top $cases/floorplan_top_bands.def
expect 1 "FAIL supply_pins: 2 supply pins (VDD, VSS), wanted for power and ground on M9; VDD has shapes on M8 only" \
  top $cases/floorplan_top_supply_layer.def
expect 1 "FAIL pin_layers: 1 signal pins above M7, such as tap_tdo on M9" top $cases/floorplan_top_pin_layer.def
expect 1 "FAIL chain_count: 1 chains of this level from scan_in to scan_out (8 planned, 64 to 71), 1 through partitions; scan_in[67]: fork or break after 1 flops (0 next stops)" \
  top $cases/floorplan_top_mux_break.def
expect 1 "FAIL chain_count: 1 chains of this level from scan_in to scan_out (8 planned, 64 to 71), 1 through partitions; scan_in[5] passes u_part1 chain 5" \
  top $cases/floorplan_top_partition_chain.def
expect 1 "FAIL wire_layers: 1 of 1 wired signal nets reach above M7 (wires and vias; above it only supply), such as over on M8" \
  top $cases/floorplan_top_wire_layer.def
expect 1 "FAIL m6_wires: u_part0 100.0% of its M6 tracks free of signal wires, 1 signal shapes in its bands" \
  top $cases/floorplan_top_band_wire.def
expect 1 "FAIL floorplan: no LEF gives the masters cmu_partition" python3 scripts/check_floorplan.py top \
  $cases/floorplan_top_reduced.def --lef "$kit/asap7sc7p5t_28_L_1x_220121a.lef" --routing-layers M2-M7

# LANDING CURRENTS
lc=$cases/landings
scratch=$(mktemp -d)
expect 0 "PASS landing currents: 3 sources" python3 scripts/landing_currents.py --config $lc/config.toml \
  --run $lc/good --out $scratch/landings.csv
expect 1 "FAIL landing currents: VDD: the sources' currents add up to 3.00 mA, not 5.00 mA" \
  python3 scripts/landing_currents.py --config $lc/config.toml --run $lc/unbalanced --out $scratch/landings.csv
expect 1 "FAIL landing currents: $lc/unparsed/ir/VDD.current.csv:5: unparsed line" \
  python3 scripts/landing_currents.py --config $lc/config.toml --run $lc/unparsed --out $scratch/landings.csv
expect 1 "FAIL landing currents: cannot read $lc/absent.toml" \
  python3 scripts/landing_currents.py --config $lc/absent.toml --run $lc/good --out $scratch/landings.csv

# LANDING DROP
for folder in good missing; do
  mkdir -p $scratch/$folder && cp $cases/ir_landings/$folder/* $scratch/$folder/
done
expect 0 "VSS u_part1: 1.300% (9.10 mV)" python3 scripts/ir_landings.py report --out $scratch/good
expect 0 "VSS partition cell plus the top around it: 1.643% (11.50 mV)" \
  python3 scripts/ir_landings.py report --out $scratch/good --partition-run $cases/ir_landings/partition
mkdir -p $scratch/short && cp $scratch/good/*.voltage.csv $scratch/short/ \
  && cp $cases/ir_landings/short_prepare.json $scratch/short/prepare.json
expect 1 "FAIL landing drop: VSS: 2 landing drops for 2 copies of 2 landings" \
  python3 scripts/ir_landings.py report --out $scratch/short --partition-run $cases/ir_landings/partition
expect 1 "FAIL landing drop: $scratch/missing/VSS.voltage.csv lacks the spine or a partition's landings" \
  python3 scripts/ir_landings.py report --out $scratch/missing
rm -rf $scratch

# IR SHARE
# The shares and the reserve add up to the total, so the sums fail only where a share does.
ir=$cases/ir_share
expect 0 "PASS ir share" python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/top_within \
  --landings $ir/landings_within.json
expect 1 "FAIL ir share: partition 0.950% over its 0.90%" \
  python3 scripts/ir_share.py --partition $ir/partition_over --top $ir/top_within --landings $ir/landings_within.json
expect 1 "FAIL ir share: top 1.620% over its 1.40%" \
  python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/top_within --landings $ir/landings_over.json
expect 1 "FAIL ir share: $ir/landings_truncated.json has no drop of VDD over a partition" \
  python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/top_within \
  --landings $ir/landings_truncated.json
expect 1 "FAIL ir share: $ir/landings_no_cells.json has no drop of VDD at the partition cells" \
  python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/top_within \
  --landings $ir/landings_no_cells.json
# A cell's drop above the sum of the two worst places can't come from a run; it is here to see
# the check fail.
expect 1 "FAIL ir share: worst partition cell with the top around it plus reserve 2.450% at workload" \
  python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/top_within \
  --landings $ir/landings_cell_over.json
expect 1 "FAIL ir share: $ir/malformed/report.json ir_drop_pct is not a number" \
  python3 scripts/ir_share.py --partition $ir/malformed --top $ir/top_within --landings $ir/landings_within.json
expect 1 "FAIL ir share: top: no sign-off report" \
  python3 scripts/ir_share.py --partition $ir/partition_within --top $ir/absent --landings $ir/landings_within.json

# CLOCK SLEW
expect 2 "fail, 65 clock pins over their limit" make -s --no-print-directory clock-slew-case
expect 2 "fail, no clock pin found" make -s --no-print-directory clock-slew-case \
  CLOCK_SLEW_CASE_SDC=$cases/clock_slew_virtual_clock.sdc
# The check reads the parasitics of each level's sign-off run. In tests/cases/clock_slew_inputs,
# "level" stands for a level's flow folder and each run_* folder for a sign-off run: run_same was
# made on level's final DEF and has the parasitics of all three corners, run_other was made on
# another DEF, run_no_tt lacks the TT parasitics, and run_absent does not exist.
slew_inputs=$cases/clock_slew_inputs
clock_slew_inputs() {
  rm -rf build/clock_slew_case
  make -s --no-print-directory build/clock_slew_case/inputs/inputs.sha256 CLOCK_SLEW_DIR=build/clock_slew_case \
    PART_DIR=$slew_inputs/level CHECK_TOP_DIR=$slew_inputs/level PARTITION_RUN=$slew_inputs/run_same "$@"
}
expect 0 "" clock_slew_inputs TOP_RUN=$slew_inputs/run_same
expect 2 "clock slew: the sign-off run in $slew_inputs/run_other was made on another layout than $slew_inputs/level/final.def" \
  clock_slew_inputs TOP_RUN=$slew_inputs/run_other
expect 2 "clock slew: $slew_inputs/run_no_tt/parasitics/TT.spef is missing" clock_slew_inputs TOP_RUN=$slew_inputs/run_no_tt
expect 2 "clock slew: $slew_inputs/run_absent/layout/final.def is missing" clock_slew_inputs TOP_RUN=$slew_inputs/run_absent

# PARTITION OUTPUT SLEW IN FLAT TIMING
expect 2 "verdict slew fail, 2 pins on partition outputs' nets above 90% of their limit" \
  make -s --no-print-directory flat-timing-case

expect 2 "FAIL lef          views_case: 4 pins against 5 in the database, missing y" make -s --no-print-directory check-views-case VIEWS_CASE=$cases/views_pin_removed VIEWS_KINDS=lef
expect 2 "FAIL lib ss       views_case: cells views_block, wanted views_case alone" make -s --no-print-directory check-views-case VIEWS_CASE=$cases/views_cell_name VIEWS_KINDS=lib
expect 2 "FAIL gds          views_case: bounding box (0.000, 0.000) to (12.000, 8.640) um against the die's (0.000, 0.000) to (10.080, 8.640) um" make -s --no-print-directory check-views-case VIEWS_CASE=$cases/views_outline VIEWS_KINDS=gds
expect 2 "FAIL lef          views_case: $cases/views_outline/views_case.lef is missing" make -s --no-print-directory check-views-case VIEWS_CASE=$cases/views_outline VIEWS_KINDS=lef
expect 2 "FAIL lib ss       views_case: the router did not run" make -s --no-print-directory check-views-case PNR_TOOL=$cases/views_absent_router VIEWS_KINDS=lib

# FLOW CHECKS IN CI
# The report of make check-partition and check-top (flow/check.tcl) with every verdict and its end
# line passes. The same report cut after its first three verdicts, as a session that stops in its
# supply, route or DRC checks leaves it, must fail, and so must an empty report, a report with a
# FAIL verdict, a whole report from a session that exited with an error, and no report.
flow_checks() { bash scripts/flow_checks.sh "$@"; }
expect 0 "flow checks: pass" flow_checks $cases/flow_checks_whole.checks 0
expect 1 "did not run to its end: no end line after its 3 verdicts" flow_checks $cases/flow_checks_cut.checks 0
expect 1 "did not run to its end: no end line after its 0 verdicts" flow_checks $cases/flow_checks_empty.checks 0
expect 1 "flow checks: FAIL, 1 verdict FAIL" flow_checks $cases/flow_checks_setup.checks 1
expect 1 "exited with status 1" flow_checks $cases/flow_checks_whole.checks 1
expect 1 "flow_checks_absent.checks was not written" flow_checks $cases/flow_checks_absent.checks 1

# SCAN PATTERNS IN STIL
# A small top of five chains (two partition copies of two chains and one chain of its own). A chain
# one flop too long, a file one pattern short of its run and a statement outside the written subset
# must fail, and so must a file that is not there.
stil_case() { local set=$1 stil=$2; shift 2; python3 scripts/check_stil.py --stil $cases/$stil --netlist $cases/stil_small.v \
  --top stil_small --chains $cases/stil_small_part.chains:0,2 --chains $cases/stil_small_top.chains --set $set "$@"; }
stil_written=${TMPDIR:-/tmp}/stil_case_top.stil
expect 0 "3 patterns, 5 chains up to 4 bits" python3 scripts/stil_write.py --set top \
  --patterns $cases/stil_small_top_patterns.txt --netlist $cases/stil_small.v --top stil_small --out $stil_written
expect 0 "check stil: PASS" python3 scripts/check_stil.py --stil $stil_written --netlist $cases/stil_small.v --top stil_small \
  --chains $cases/stil_small_part.chains:0,2 --chains $cases/stil_small_top.chains --set top --patterns $cases/stil_small_top_patterns.txt
expect 0 "check stil: PASS" stil_case top stil_small_top.stil --patterns $cases/stil_small_top_patterns.txt
expect 0 "check stil: PASS" stil_case partition stil_small_part.stil --patterns $cases/stil_small_part_patterns.txt --copies 0,2
expect 1 "chain 1 has ScanLength 5, tests/cases/stil_small_part.chains gives 4" \
  stil_case top stil_small_top_chain_length.stil --patterns $cases/stil_small_top_patterns.txt
expect 1 "2 patterns in the STIL against 3 in tests/cases/stil_small_top_patterns.txt" \
  stil_case top stil_small_top_missing_pattern.stil --patterns $cases/stil_small_top_patterns.txt
expect 1 "unparsed statement in Pattern: Loop 2" stil_case top stil_small_top_unparsed.stil --patterns $cases/stil_small_top_patterns.txt
expect 1 "cannot read tests/cases/stil_small_absent.stil" stil_case top stil_small_absent.stil --patterns $cases/stil_small_top_patterns.txt

# SCAN PATTERN TARGETS
# A partition set one detection short of 99% stuck-at test coverage must miss, and a summary with
# no figures must fail.
expect 1 "atpg targets: MISSED partition stuck" python3 scripts/atpg/targets.py \
  --partition $cases/atpg_targets_partition_short.json --top $cases/atpg_targets_top.json
expect 1 "atpg targets: FAIL, tests/cases/atpg_targets_absent.json can't be read" python3 scripts/atpg/targets.py \
  --partition $cases/atpg_targets_absent.json --top $cases/atpg_targets_top.json
expect 0 "atpg targets: PASS" python3 scripts/atpg/targets.py \
  --partition $cases/atpg_targets_partition.json --top $cases/atpg_targets_top.json

if [ "$errors" -ne 0 ]; then
  echo "$errors cases did not end as expected"
  exit 1
fi
echo "all cases ended as expected"
