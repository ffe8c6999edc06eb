Workload at the product's strobe spacing
========================================

The testbench spaces mode D strobes by 1,416,667 cycles, one symbol at
85 MHz. The 98.304 MHz grade runs the same RTL, and its product strobes a
mode D symbol every 1,638,400 cycles (16.67 ms), so the testbench's schedule
is 14.41 ms at that clock and busier than the product's. This run gives the
sustained workload the product's spacing at the grade's sign-off period,
with the testbench unchanged.

``tests/grade/grade_bench.py`` writes the case ``workload_98m`` from
``tests/cases/workload`` with ``strobe_spacing`` set to 1,638,400 (the
mode D symbol, 50/3 ms, at 98.304 MHz) and the cycle estimate raised by the
two longer gaps. The other files of the case are copied unchanged, since the
expected output does not depend on the strobe times. ``tools/bench.sh``
takes the clock period from the design file of the tree it runs in, so the
generator also writes a tree in ``build/grade_bench/tree`` with links to
``rtl``, ``tb`` and ``tools``, the case, and a copy of ``design.json`` with
``clk`` at 10.172 ns. The bench then runs there with its own build folder.

Run
---

On the working tree at 80dfca3 with ``tests/grade/`` added. The working
tree's other uncommitted changes, to the Makefile, the layout flow, the
sign-off configurations and scripts, are not read by the bench::

    make -f tests/grade/grade.mk grade-bench

It runs the new case and the testbench's own workload run, both at
10.172 ns::

    test=workload,case=workload_98m BENCH PASS    3465790 cycles    6.9 s
    test=workload                BENCH PASS    3022323 cycles    4.5 s

The probe strobes after the two checked symbols come 443,466 cycles later
in the new case than in the testbench's, which is the two longer gaps
(2 x 221,733)::

    probe: symbol 2, strobe at cycle 3335116:   late start, sending began at cycle 3336143
    probe: symbol 2, strobe at cycle 2891650:   late start, sending began at cycle 2892677

The same two runs were made in a second tree at 11.764 ns
(``grade_bench.py --tree build/grade_bench/tree_85 --period-ns 11.764``, then
``tools/bench.sh`` of that tree). CPU seconds are Verilator's own figure at
the end of each log, with other jobs on the machine. A repeat of the target
gave 8.78 and 7.48 s for the two runs at 10.172 ns, with the same figures.

.. list-table::
   :header-rows: 1

   * - Period
     - Mode D spacing
     - Iteration
     - Transform
     - Symbol
     - Cycles
     - Result
     - CPU (s)
   * - 11.764 ns
     - 1,416,667
     - 52,451
     - 24,675
     - 868,006
     - 3,021,703
     - BENCH PASS
     - 4.51
   * - 11.764 ns
     - 1,638,400
     - 52,451
     - 24,675
     - 868,006
     - 3,465,170
     - BENCH PASS
     - 5.06
   * - 10.172 ns
     - 1,416,667
     - 52,451
     - 24,675
     - 868,006
     - 3,022,323
     - BENCH PASS
     - 4.46
   * - 10.172 ns
     - 1,638,400
     - 52,451
     - 24,675
     - 868,006
     - 3,465,790
     - BENCH PASS
     - 6.87

The cycle figures of the symbol do not move with the spacing or the
period. The total cycles differ by 620 between the two periods because
``ring_clk`` stays at 50 ns, so the register sets and the status reads take
another number of ``clk`` cycles. The 16 iterations end at cycle 868,006,
far from the mode D deadline of 1,360,467, and the engine is idle for the
remaining 770,394 cycles of each symbol at the product's spacing.

Seen failing
------------

With a spacing 6 cycles shorter than the symbol time, the strobes that send
symbols 0 and 1 land in their final copy passes. The core counts late starts
that the case does not expect, its symbol time then runs from the late
strobe, and the probes aimed from it miss::

    make -f tests/grade/grade.mk grade-bench GRADE_BENCH_FLAGS="--spacing 868000"

    test=workload,case=workload_98m BENCH FAIL    1879652 cycles    4.4 s
    ERROR workload cycle 1788572: the probe strobe for symbol 2 missed its clip pass
    ERROR workload cycle 1879652: after the workload: late starts 2, expected 0
    ERROR workload cycle 1879652: after the workload: zero symbols 2, expected 0
    ERROR workload cycle 1879652: the status gives a symbol time of 13 cycles, measured about 837596
    workload: 5 of 5 symbols received, 1443 cells taken, 6 strobes, 8 errors

make stopped with status 2. The testbench's own workload run in the same
call passed. The target was then run again as written and passed.

Not run
-------

The deadline never acts in this run, so it shows that nothing in the RTL
depends on the 85 MHz strobe spacing when the strobes come later, but not the
deadline itself at the faster clock. The other six runs of the testbench
were not made at 10.172 ns here, nor four-state, gate-level or mutant runs,
which belong to the grade's sign-off. The new case was not run in four states
(the simulator's four-state run of ``tools/bench.sh``).
