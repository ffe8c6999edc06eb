#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit

PYTHONPATH=. python3 tests/unit/clip_vectors.py build/unit/clip_vectors.txt

verilator --binary --timing -j 2 --top-module clip_tb -Mdir build/unit/clip_obj \
  rtl/lagan_pkg.sv rtl/clip_root_table.sv rtl/clip_lane.sv rtl/clip_unit.sv \
  tests/unit/clip_tb.sv

build/unit/clip_obj/Vclip_tb +vectors=build/unit/clip_vectors.txt "$@"
