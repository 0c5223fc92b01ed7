#!/bin/bash
set -euo pipefail

# run.sh FOLDER MODEL... -- GENERATE_OPTION...
# Models are Verilog files of the cells and macros. Exits 1 when the check fails or can't run.
here=$(dirname "$0")
out=$1
shift
models=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  models+=("$1")
  shift
done
[ $# -gt 0 ] || { echo "scan shift: no options for the generator" >&2; exit 1; }
shift

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
python3 "$here/generate.py" --out "$out" "$@"

# SIMULATION
# Icarus, four-state, so that an unknown on scan_out shows as such. The specify blocks of the
# cell models are not compiled.
iverilog -g2012 -gno-specify -s scan_shift -I "$out" -o "$out/scan_shift.vvp" \
  "${models[@]}" "$out"/netlist_*.v "$out/scan_dut.v" "$here/scan_shift.sv" > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20; exit 1; }
compiled=$(date +%s)
vvp -n "$out/scan_shift.vvp" +stimulus="$out/stimulus.txt" +trace="$out/trace.txt" > "$out/sim.log" 2>&1 \
  || { tail -n 20 "$out/sim.log"; exit 1; }
simulated=$(date +%s)
echo "scan shift: compile $((compiled - start)) s, shift $((simulated - compiled)) s"

python3 "$here/check.py" --setup "$out/setup.json" --stimulus "$out/stimulus.txt" \
  --trace "$out/trace.txt" --report "$out/chains.txt"
