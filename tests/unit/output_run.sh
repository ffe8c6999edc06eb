#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module output_tb \
  -Mdir build/unit/output_obj -f tests/unit/output_tb.f > build/unit/output_build.log 2>&1 \
  || { tail -30 build/unit/output_build.log; exit 1; }

build/unit/output_obj/Voutput_tb "$@"
