#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb \
  -Mdir build/unit/ring_obj -f tests/unit/ring_tb.f > build/unit/ring_build.log 2>&1 \
  || { tail -30 build/unit/ring_build.log; exit 1; }

build/unit/ring_obj/Vring_tb "$@"
