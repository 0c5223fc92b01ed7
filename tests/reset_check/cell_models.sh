#!/bin/bash
set -euo pipefail

out=$1
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
files=("$models"/asap7sc7p5t_*_RVT_*.v)
if [ ! -f "${files[0]}" ]; then
  echo "no cell models in $models" >&2
  exit 1
fi

# The kit models only the RVT cells, whose logic the LVT and SLVT cells share. Every file
# repeats the same primitives, so each is kept once and the modules are renamed per Vt.
mkdir -p "$(dirname "$out")"
{
  awk '/^primitive/ {keep = !seen[$2]++} keep {print} /^endprimitive/ {keep = 0}' "${files[@]}"
  for vt in L SL; do
    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "${files[@]}" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done
} > "$out.next"
mv "$out.next" "$out"
