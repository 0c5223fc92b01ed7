#!/bin/bash
set -euo pipefail

out=$1
mkdir -p "$(dirname "$out")"
"$(dirname "$0")/../reset_check/cell_models.sh" "$out.plain"

# In zero delay, clock trees of unequal depth would let a flop take its neighbour's new value on
# the same edge, so every storage cell's output lags by one step of 10 ps.
sed -E 's/^(\s*)buf \((QN?), int_fwire_(IQN?)\);/\1buf #0.01 (\2, int_fwire_\3);/' "$out.plain" > "$out.next"
rm "$out.plain"
for cell in SDFHx1 DLLx1 DFFASRHQNx1; do
  if ! awk -v name="${cell}_ASAP7_75t_L" '$1 == "module" && $2 == name {inside = 1}
      inside && /buf #0.01/ {found = 1} inside && /^endmodule/ {exit} END {exit !found}' "$out.next"; then
    echo "cell models: no output delay in $cell" >&2
    exit 1
  fi
done
mv "$out.next" "$out"
