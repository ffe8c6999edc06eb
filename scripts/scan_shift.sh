#!/bin/sh
# usage: scripts/scan_shift.sh [NETLIST [CHAIN_FILE]], the netlist as Verilog or as DEF (which needs LEF_FILES)
set -e
cd "$(dirname "$0")/.."

netlist=${1:-build/lagan_mod/5_scan.def}
chains=${2:-build/lagan_mod/scan_chains.txt}
work=build/scan_shift
mkdir -p "$work"

# a DEF is written out as Verilog first
case $netlist in
  *.def)
    INPUT_DEF=$netlist OUTPUT_NETLIST=$work/netlist.v openroad -no_init -no_splash -exit scripts/scan_shift.tcl \
      > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; echo "SCAN FAIL"; exit 1; }
    netlist=$work/netlist.v
    ;;
esac

# length of each chain, and whether scan_out sees the pattern inverted (an odd count of QN links)
plusargs=$(awk '
  /^#/ { next }
  NF - 3 != $3 { print "chain " $1 ": " $3 " flops stated, " NF - 3 " listed" > "/dev/stderr"; exit 1 }
  { inverted = 0; for (i = 4; i <= NF; i++) if ($i ~ /:QN$/) inverted = !inverted
    printf "+length_%d=%d +invert_%d=%d ", $1, $3, $1, inverted }' "$chains")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$work/files.f
{
  echo "+define+FUNCTIONAL"
  for macro in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))"); do
    echo "$sram/$macro.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$netlist"
  echo tests/harness/scan_harness.sv
} > "$list"

log=$work/run.log
start=$(date +%s)
# shellcheck disable=SC2086
tools/simulate.sh "$list" scan_harness $plusargs > "$log" 2>&1 || true
grep -E '^(chain|[0-9]+ chains)' "$log" || tail -20 "$log"
echo "$netlist and $chains simulated in $(( $(date +%s) - start )) s, log $log"

if [ "$(grep -E '^chains (correct|wrong)' "$log" | tail -1)" = "chains correct" ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
