#!/bin/sh
# combinational equivalence of two cones for scripts/eco_patch.py: module cone in in/eco.v and in/base.v below
# the folder given; exit 0 equal, 1 different, any other status no answer
cd "$1" || exit 5
exec eqcheck in/eco.v in/base.v --top cone --mode strict --threads 1 --wall 120 > prove.log 2>&1
