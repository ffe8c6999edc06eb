#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

PYTHONPATH=. python3 tests/unit/mask_vectors.py build/unit/mask_vectors.txt

# the SRAM wrapper takes the kit's behavioural model
verilator --binary --timing -j 2 -DFUNCTIONAL --top-module mask_tb \
  -Mdir build/unit/mask_obj \
  rtl/lagan_pkg.sv rtl/sram_1024x64.sv \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/symbol_store.sv rtl/tone_mask.sv tests/unit/mask_tb.sv

build/unit/mask_obj/Vmask_tb +vectors=build/unit/mask_vectors.txt "$@"
