#!/usr/bin/env bash
# Builds the testbench with Verilator into build/tb and runs one test or all of them.
# Usage: tb/run.sh [test ...]
#        tb/run.sh --faults   (BIST with one injected memory fault at a time)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
mkdir -p "$out"
cd "$root"

tests=(workload credit_latency decision_latency estimator reports throttle_full hist_readout regs bist
       bist_faults ring_resets reset_traffic)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# The bench's bist_faults run places all of these at once, in different macros.
all_faults=2:read:5:17,13:write:100:40,25:stuck1:64:0,39:stuck0:255:63,40:stuck1:2047:38
all_faults+=,42:stuck0:128:127,19:through:0:0,8:disturb:0:3,18:disturb:0:3,28:disturb:0:3,38:disturb:0:3

# One fault at a time, for each macro kind and port: histogram read port, write port and cell, log
# bank, both source-table banks, throttle queue, and the two that March C- must pass.
single_faults=(2:read:5:17 13:write:100:40 25:stuck1:64:0 39:stuck0:255:63 40:stuck1:2047:38
               41:stuck0:0:0 42:stuck0:128:127 19:through:0:0 28:disturb:0:3)

runs=()
if [ "${1:-}" = "--faults" ]; then
  for f in "${single_faults[@]}"; do
    runs+=("+test=bist_faults +ram_faults=$f")
  done
else
  for t in "${tests[@]}"; do
    if [ "$t" = bist_faults ]; then
      runs+=("+test=bist_faults +ram_faults=$all_faults")
    else
      runs+=("+test=$t")
    fi
  done
fi

cells=()
if ! grep -qs "module ICGx1_ASAP7_75t_L" rtl/models/*.v; then
  cells=(tb/cells/ICGx1_ASAP7_75t_L.v)
fi

rtl=(rtl/cmu_pkg.sv)
for f in rtl/*.sv; do
  [ "$f" = rtl/cmu_pkg.sv ] || rtl+=("$f")
done

start=$(date +%s)
verilator --binary --timing -j "$(nproc)" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module genil_cmu_tb -Mdir "$out/obj" \
  "${rtl[@]}" rtl/models/*.v "${cells[@]}" \
  tb/cmu_model.sv tb/genil_cmu_tb.sv > "$out/build.log" 2>&1 || {
  grep -E "%Error|error:" "$out/build.log" | head -20
  exit 1
}
echo "build: $(( $(date +%s) - start )) s"

status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log="$out/$name.log"
  t0=$(date +%s.%N)
  "$out/obj/Vgenil_cmu_tb" $args +period_ns=0.709 > "$log" 2>&1 || true
  t1=$(date +%s.%N)
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf '%-30s %-11s %6.1f s\n' "$name" "${result:-NO RESULT}" "$(echo "$t1 - $t0" | bc)"
  grep "^FIGURE" "$log" || true
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
