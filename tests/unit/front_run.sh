#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
out=${FRONT_BUILD:-build/unit/front}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

sources=(
  rtl/lagan_pkg.sv rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v
  "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  rtl/sram_2048x64.sv rtl/sram_1024x64.sv rtl/symbol_store.sv
  rtl/interleave_permutation.sv rtl/carrier_map.sv rtl/pilot_table.sv rtl/qam_mapper.sv
  rtl/cell_input.sv rtl/cell_interleaver.sv rtl/symbol_assembler.sv
  tests/unit/front_group.sv tests/unit/front_tb.sv
)

verilator --binary --timing -j 2 --top-module front_tb --Mdir "$out/obj" -o front_tb \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL "${sources[@]}" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# simulator, case, seed, bench options; Verilator starts from random values, the four-state simulator from unknown ones
runs=(
  "verilator modes 1 +release_delay=40"
  "verilator modes 2 +release_delay=3000 +coder_waits"
  "verilator change 3 +release_delay=200"
  "verilator change 4 +release_delay=5000 +coder_waits +mask_gaps=0"
  "verilator errors 5 +release_delay=100"
  "verilator errors 6 +release_delay=4000 +coder_waits"
  "verilator reset 7 +release_delay=50"
  "four-state errors 8 +release_delay=500 +coder_waits"
  "four-state change 9 +release_delay=100"
)

{ echo "+define+FUNCTIONAL"; printf '%s\n' "${sources[@]}"; } > "$out/files.f"

rm -f "$out"/*.reach
failed=0
passed=0
for run in "${runs[@]}"; do
  read -r simulator case seed options <<< "$run"
  stimulus="$out/$case-$seed.txt"
  log="$out/$case-$seed.log"
  start=$SECONDS
  python3 tests/unit/front_vectors.py generate "$case" "$stimulus" --seed "$seed"
  if [ "$simulator" = verilator ]; then
    command=("$out/obj/front_tb" +verilator+rand+reset+2 +verilator+seed+"$seed")
  else
    command=(sh tools/simulate.sh "$out/files.f" front_tb)
  fi
  # shellcheck disable=SC2086
  if "${command[@]}" +stimulus="$stimulus" +log="$log" +seed="$seed" $options > "$out/$case-$seed.sim" 2>&1 \
     && grep -q "front_tb: .* 0 errors" "$out/$case-$seed.sim" \
     && python3 tests/unit/front_vectors.py check "$stimulus" "$log" --reach "$out/$case-$seed.reach" \
          > "$out/$case-$seed.check" 2>&1; then
    passed=$((passed + 1))
    echo "pass $run: $(tail -1 "$out/$case-$seed.check"), $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "FAIL $run, $((SECONDS - start)) s"
    tail -5 "$out/$case-$seed.sim" 2>/dev/null || true
    grep -m 1 -A 7 '^FAIL' "$out/$case-$seed.check" 2>/dev/null && echo "(the rest in $out/$case-$seed.check)" || true
  fi
done

# targets reached over all runs, from the carriers that the check passed
if python3 tests/unit/front_vectors.py reach "$out"/*.reach; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL reach"
fi
echo "front: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
