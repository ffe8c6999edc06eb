#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${PERMUTATION_BUILD:-build/unit/permutation}
mkdir -p "$out"

# options go to the vector generator (--t0)
python3 tests/unit/permutation_vectors.py "$out/vectors.txt" "$@"

verilator --binary --timing -j 2 --top-module permutation_tb --Mdir "$out/obj" -o permutation_tb \
  rtl/lagan_pkg.sv rtl/interleave_permutation.sv tests/unit/permutation_tb.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/permutation_tb" +vectors="$out/vectors.txt" > "$out/sim.log" 2>&1 || status=$?
grep -m 20 '^MISMATCH' "$out/sim.log" || true
grep '^permutation_tb:' "$out/sim.log" || tail -5 "$out/sim.log"
if [ "${status:-0}" -eq 0 ] && grep -qx PASS "$out/sim.log"; then
  echo PASS
else
  echo FAIL
  exit 1
fi
