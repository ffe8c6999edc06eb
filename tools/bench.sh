#!/bin/sh
# usage: tools/bench.sh [verilator|poppy] [run ...], a run being its plusargs joined by commas
set -e
cd "$(dirname "$0")/.."

simulator=verilator
case "$1" in
  verilator|poppy) simulator=$1; shift ;;
esac

work=build/tb
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in 2048x64 1024x64 1024x32 512x64; do
    echo "$kit/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  cat tb/files.f
} > "$list"

if [ $# -gt 0 ]; then
  runs="$*"
else
  runs=$(python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
fi

if [ "$simulator" = verilator ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module lagan_mod_tb \
    --Mdir "$work/obj" -o lagan_mod_tb -f "$list" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
fi

status=0
for run in $runs; do
  arguments=$(echo "$run" | tr ',' ' ')
  name=$(echo "$arguments" | tr -d '+' | tr ' ' ',')
  log=$work/$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$work/obj/lagan_mod_tb" $arguments +period_ns="$period" > "$log" 2>&1 || true
  else
    poppy sim -f "$list" --top lagan_mod_tb --seed 1 $arguments +period_ns="$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  cycles=$(grep "^FIGURE cycles" "$log" | tail -1 | cut -d' ' -f3)
  printf '%-28s %-11s %9s cycles %6.1f s\n' "$name" "${verdict:-no verdict}" "${cycles:-?}" "$seconds"
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
