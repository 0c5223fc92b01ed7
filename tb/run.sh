#!/usr/bin/env bash
# Builds the testbench with Verilator into build/tb and runs one test or all of them.
# Usage: tb/run.sh [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
mkdir -p "$out"
cd "$root"

tests=(workload credit_latency decision_latency estimator reports throttle_full hist_readout regs bist
       ring_resets reset_traffic)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# The kit's macro model ORs a write into the old word, so a corrected copy is made here.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram7_2048x39.v" > "$out/fakeram7_2048x39.v"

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
  "${rtl[@]}" rtl/models/*.v "${cells[@]}" "$out/fakeram7_2048x39.v" \
  tb/cmu_model.sv tb/genil_cmu_tb.sv > "$out/build.log" 2>&1 || {
  grep -E "%Error|error:" "$out/build.log" | head -20
  exit 1
}
echo "build: $(( $(date +%s) - start )) s"

status=0
for t in "${tests[@]}"; do
  t0=$(date +%s.%N)
  "$out/obj/Vgenil_cmu_tb" "+test=$t" +period_ns=0.709 > "$out/$t.log" 2>&1 || true
  t1=$(date +%s.%N)
  result=$(grep -E "^BENCH (PASS|FAIL)" "$out/$t.log" | tail -1 || true)
  printf '%-18s %-11s %6.1f s\n' "$t" "${result:-NO RESULT}" "$(echo "$t1 - $t0" | bc)"
  grep "^FIGURE" "$out/$t.log" || true
  [ "$result" = "BENCH PASS" ] || status=1
done
exit $status
