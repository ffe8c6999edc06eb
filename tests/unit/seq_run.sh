#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module seq_tb \
  -Mdir build/unit/seq_obj -f tests/unit/seq_tb.f > build/unit/seq_build.log 2>&1 \
  || { tail -30 build/unit/seq_build.log; exit 1; }

build/unit/seq_obj/Vseq_tb "$@"
