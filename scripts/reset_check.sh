#!/bin/sh
# usage: scripts/reset_check.sh rtl [FILE ...] | netlist [NETLIST]
# a FILE stands in for the design file of the same name, to check a modified copy
set -e
cd "$(dirname "$0")/.."

kind=${1:-rtl}
[ $# -gt 0 ] && shift
work=build/reset_check/$kind
mkdir -p "$work"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design() {
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['$1']))"
}

list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in $(design macros); do
    echo "$sram/$macro.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  case $kind in
    netlist)
      echo "$cells/sg13g2_udp.v"
      echo "$cells/sg13g2_stdcell.v"
      echo "${1:-build/lagan_mod/synth/lagan_mod.v}"
      ;;
    rtl)
      echo tb/models/sg13g2_slgcp_1.v
      for file in $(design files); do
        for copy in "$@"; do
          [ "$(basename "$copy")" = "$(basename "$file")" ] && file=$copy
        done
        echo "$file"
      done
      ;;
    *)
      echo "unknown kind $kind" >&2
      exit 2
      ;;
  esac
  echo tests/harness/reset_harness.sv
} > "$list"

log=$work/run.log
start=$(date +%s)
# the workload case's cells, as many as the case holds
cells=$(wc -l < tests/cases/workload/cells.txt)
tools/simulate.sh "$list" reset_harness +cells="$cells" > "$log" 2>&1 || true
grep -E '^(unknown|cycles checked|outputs)' "$log" || tail -20 "$log"
echo "$kind simulated in $(( $(date +%s) - start )) s, log $log"

if [ "$(grep -E '^outputs' "$log" | tail -1)" = "outputs known" ]; then
  echo "RESET PASS"
else
  echo "RESET FAIL"
  exit 1
fi
