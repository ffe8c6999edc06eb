Bench instructions per cycle
============================

Sign-off holds the testbench to 40 s of CPU, and the clamp revision's bench
is the slowest of the three. Repeated runs of one bench on this machine
differ by more than 10 s (run record Testbench run time), so CPU seconds
cannot show what a change of the RTL costs the bench. The instructions that a run executes
can, because they do not depend on the load of the machine. This record
counts them for the power release's two RTL changes since release 1.2.2
(b012979):

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - a897a08
     - every SRAM wrapper loads its read data register only in the cycle
       after a read, through a new ``reading`` flop
   * - 9b2752b
     - the twiddle table leaves out a read at the address of the last read

Clock gating is inferred by synthesis and leaves the RTL as it is, so the
bench does not see it.

Method
------

``make bench-instructions`` runs ``scripts/bench_instructions.py`` on the
clamp revision at b012979, a897a08 and 9b2752b (``BENCH_COMMITS``), and
``BENCH_INSTRUCTIONS_FLAGS`` passes ``--revision``, ``--run``, ``--repeat``
and ``--cpu``. Each commit is extracted with ``git archive`` under
``build/bench_instructions/commits``, and for the clamp and metal-only
revisions that commit's own ``make eco-source`` or ``make metal-source``
writes the patched copy and its ``design.json`` there, as the trace runs do.

The bench is built as sign-off builds it, with the options that its bench
check recorded in the run of a ``make signoff`` of b012979:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
   * - Verilator
     - ``--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL
       -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench --x-initial
       unique --x-assign unique --output-groups 4 --output-split-cfuncs
       1000``, the kit's SRAM models, the design's files and the bench's
       files in ``design.json`` order
   * - C++
     - ``make -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1
       OBJCACHE=``
   * - run
     - ``prlimit --fsize=50000000 --core=0 --stack=1000000000 bench
       +verilator+seed+1 PLUSARGS +period_ns=11.764`` from the tree's root

Two things differ from sign-off's build. The clock gate cell
``sg13g2_slgcp_1`` is the testbench's own model (``tb/models``), because
sign-off models it in a file of its own. Sign-off's probe, which it binds
into ``lagan_mod`` to watch the clocks and the reset, is not compiled. Both
lie outside the RTL that the commits change. Sign-off's own binary of the
clamp revision at b012979 counted 1,508,712,979 instructions on the same
run, 4.2% above this build's 1,447,750,905. A scratch build with sign-off's
cell model and without its probe counted 1,480,839,225, so the cell model
accounts for 33.1 M of the difference and the probe for 27.9 M. The base
revision's binary from the same sign-off counted 1,481,090,464 against
1,420,055,413.

One run is counted at each commit, under ``valgrind --tool=callgrind``,
since ``perf stat -e instructions`` gives ``<not supported>`` on this
machine. The run is ``+test=framing``, the shortest of the bench at 141,735
``clk`` cycles. It takes three symbols through the interleaver, the engine's
transforms and clipping, and the output stage, so both changed units work in
it, and a count takes about 12 s. The next shortest runs, ``backpressure`` and
``reset``, take 1.2 and 2.4 times as many cycles. Cycles are the bench's own
``FIGURE cycles`` line.

Verilator's closing report is left out of the count
(``--toggle-collect=VerilatedContext::statsPrintSummary*``), because the wall
and CPU times that it prints vary the formatting code by a few tens of
instructions from run to run. The run gets a fixed environment, because its
size moved the count by about 12,000 instructions. The first commit is
counted twice, and the script fails unless both counts are equal. A run that
does not end in ``BENCH PASS`` with exit 0, a missing ``FIGURE cycles`` line
or a callgrind file without its ``totals`` line fails the script with exit 1.

Results
-------

``make bench-instructions BENCH_INSTRUCTIONS_FLAGS=--cpu`` and the same with
``--revision base --cpu``, at commit 12579e9, counted ``+test=framing``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Commit
     - Instructions
     - Per ``clk`` cycle
     - Against the previous
     - Against b012979
   * - clamp
     - b012979
     - 1,447,750,905 (twice)
     - 10,214.5
     -
     -
   * - clamp
     - a897a08
     - 1,455,983,813
     - 10,272.6
     - +58.1 (+0.57%)
     - +58.1 (+0.57%)
   * - clamp
     - 9b2752b
     - 1,467,446,349
     - 10,353.5
     - +80.9 (+0.79%)
     - +139.0 (+1.36%)
   * - base
     - b012979
     - 1,420,055,413 (twice)
     - 10,019.1
     -
     -
   * - base
     - a897a08
     - 1,428,211,776
     - 10,076.6
     - +57.5 (+0.57%)
     - +57.5 (+0.57%)
   * - base
     - 9b2752b
     - 1,440,190,575
     - 10,161.1
     - +84.5 (+0.84%)
     - +142.1 (+1.42%)

Every run simulated the same 141,735 cycles and passed. The counts of both
revisions were the same in an earlier run of the script, before the make
target was added.

The workload run, 21 times as long and the run behind the bench's figures,
shows the same rise (``scripts/bench_instructions.py --run +test=workload --repeat 1
b012979 a897a08 9b2752b`` at 12579e9, 236 s)::

    commit           instructions  clk cycles  per cycle    against previous       against first
    b0129790f00d   26,390,620,552   3,021,703    8,733.7
    a897a086aec8   26,536,505,239   3,021,703    8,782.0      +48.3 (+0.55%)      +48.3 (+0.55%)
    9b2752b65bac   26,756,221,099   3,021,703    8,854.7      +72.7 (+0.83%)     +121.0 (+1.39%)

Both changes make the bench slower, by about 1.4% per cycle together. The
``reading`` flop and the twiddle table's address compare are evaluated in
every enabled cycle, and the fewer twiddle reads did not make up for the
compare. In the framing run of the clamp revision, the
generated model's active region grew by 6,493,186 and 10,307,402
instructions and its NBA region by 1,739,472 and 1,155,065, which is all of
the change but 250 and 69 instructions. The model's construction and the
reading of the cases (126.7 M together, 8.8% of the run at b012979) changed
by those few hundred, and the triggers and the resumption of the bench's
delays did not change at all. On the 17 to 30 s of CPU that the clamp and
base benches took here, 1.4% is 0.2 to 0.4 s.

CPU seconds
-----------

The same two commands ran every bench run of the revision at each commit,
four at once, with the Verilator ``cpu`` lines summed as sign-off sums them.
The figures are indicative only. The machine's load average was about 18
to 27 from other jobs, and an earlier run of the script gave 19.31, 18.48 and
18.02 s for the clamp revision and 22.79, 30.40 and 25.23 s for the base.

.. list-table::
   :header-rows: 1

   * - Commit
     - Clamp, 8 runs (s)
     - Base, 7 runs (s)
   * - b012979
     - 18.26
     - 17.35
   * - a897a08
     - 18.19
     - 20.33
   * - 9b2752b
     - 18.71
     - 18.85

Failures seen
-------------

A run on a case that does not exist (``--run "+test=framing +case=nosuch"``)
ended in ``BENCH FAIL``, and the script stopped with exit 1::

    BENCH INSTRUCTIONS FAIL: b0129790f00d test=framing,case=nosuch.count1: FAIL, see .../test=framing,case=nosuch.count1.log

An unknown commit also gave exit 1. Before ``--collect-atstart=yes`` was put
after ``--toggle-collect``, callgrind collected only inside the closing
report, about 80,000 instructions, and the two counts differed, which the
script reported as a failure.

Not measured
------------

- The metal-only revision was not counted. Its RTL carries the same two
  changes.
- The other runs of the bench were not counted, except the workload run of
  the clamp revision.
- Counts depend slightly on the folder of the build, since the loader sees
  the binary's full path. A second build folder moved the count at
  b012979 by 18 instructions.
- The count does not give seconds. How the rise shows in CPU time depends
  on the cache and branch behaviour of the host, which callgrind does not
  model here.
- Sign-off's own bench, with its cell model and probe, was counted only at
  b012979.
