Port traces of the bench runs
=============================

The release after 1.2.1 changes the RTL for power (clock gates, enables,
fewer SRAM accesses) and must leave every port value unchanged in every
cycle, while the testbench stays exactly as it is. ``make trace-compare``
replays only the sustained workload from its own harness, so it cannot see a
port moved by a cycle in a reset, a ring reset during a transfer, a refused
update, a mode change, an abnormal strobe or backpressure. The trace runs
compare the port traces of every run of the testbench itself, for each
revision, with those of release 1.2.1's sources.

.. list-table::
   :header-rows: 1

   * - Command
     - Revision and runs
   * - ``make trace-runs``
     - base, the seven runs of ``design.json``
   * - ``make eco-trace-runs``
     - clamp revision, the eight runs of its patched copy's ``design.json``
   * - ``make metal-trace-runs``
     - metal-only revision, its seven runs on its patched testbench

The baseline commit is read from ``runs/trace_runs_baseline.txt`` (ca07c82,
release 1.2.1). ``TRACE_RUNS_FLAGS`` passes options to
``scripts/trace_runs.py``.

Method
------

``tests/harness/port_trace.sv`` is bound into ``lagan_mod`` with ``bind``
and compiled beside the testbench's files (``tb/files.f``, or the patched
copy's), which are not edited. At every rising edge of ``clk`` it records
every port but the two clocks, the scan ports included, as the flops see
them at that edge, and at every rising edge of ``ring_clk`` the five ring
ports. A line is written only where a value has changed, with the cycle
number, and the final block adds a line with both cycle counts, so a trace
without it comes from a run that did not finish. The trace file is named by the plusarg
``+port_trace``, which the testbench ignores.

The traces hold no race between testbench and tracer. The inputs of the
``clk`` domain change by non-blocking assignment at a rising ``clk`` edge,
which the tracer reads before the update. The ring inputs and the resets
change 12.5 ns after a falling ``ring_clk`` edge. With the bench's
11.764 ns period these instants meet no rising edge of ``ring_clk`` and
only falling edges of ``clk``, and the rising edges of the two clocks never
meet.

Each side is built once with Verilator, with the options of
``tools/bench.sh`` and four jobs, and the build is reused while its files
and command are unchanged. Each run gets its plusargs from the revision's
``design.json`` and ``+period_ns`` from its clock, as ``tools/bench.sh``
gives them, and runs in its own side's tree, so each side reads its own
cases. Four simulations run at once.

The baseline's tree is ``git archive`` of the baseline commit under
``build/trace_runs/commits``. For the clamp and metal-only revisions the
commit's own ``make eco-source`` or ``make metal-source`` runs in that tree
and writes the patched copy there, as the working tree's does in
``build/eco`` and ``build/metal``.

A run passes when both sides end in ``BENCH PASS``, their traces agree in
every cycle of both clocks and in length, their ``FIGURE`` lines are equal,
and the baseline's trace has the cycle count and SHA-256 recorded in
``runs/trace_runs_digests.txt``. That file is written by
``scripts/trace_runs.py --record-digests`` and says so. Byte-identical
traces need no walk. Otherwise the change records are walked and the first
differing cycle of each clock is given with the port and both values.

.. list-table::
   :header-rows: 1

   * - Exit status
     - Meaning
   * - 0
     - every run passed (``TRACE RUNS PASS``)
   * - 1
     - a trace or figure differs, a run failed or did not finish, a trace is
       missing or shorter, or a baseline trace differs from its record
       (``TRACE RUNS FAIL``)
   * - 2
     - the archive, a patched copy or a build failed, or a trace line could
       not be read (``TRACE RUNS ERROR``)

Both sides see the same stimulus. Verilator starts every variable at zero,
since no ``+verilator+rand+reset`` is given, and the random ``iq_ready``
and coder gaps of the backpressure run come from ``$urandom`` seeded by the
testbench with ``+seed=2``.

Results
-------

The working tree was commit 0ffef77, whose RTL, testbench, cases and
``eco/`` patches are those of ca07c82, so every trace must equal the
baseline's. Every trace file was byte-identical to the baseline's. The
times are wall seconds of each simulation (baseline / working tree), with
four running at once on a machine whose load average was about 10 from
other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - ``ring_clk`` cycles
     - Base
     - ECO
     - Metal-only
   * - ``test=workload``
     - 3,021,703
     - 710,946
     - PASS, 7.0 / 6.0
     - PASS, 4.5 / 8.6
     - PASS, 5.5 / 5.1
   * - ``test=superframe``
     - 5,519,025
     - 1,298,516
     - PASS, 17.1 / 16.0
     - PASS, 18.6 / 13.9
     - PASS, 12.0 / 13.8
   * - ``test=modes``
     - 2,128,984
     - 500,907
     - PASS, 6.5 / 5.3
     - PASS, 4.2 / 7.3
     - PASS, 7.1 / 6.2
   * - ``test=framing``
     - 141,735
     - 33,347
     - PASS, 0.3 / 0.4
     - PASS, 0.5 / 0.5
     - PASS, 0.5 / 0.4
   * - ``test=abnormal``
     - 440,387
     - 103,614
     - PASS, 1.1 / 0.9
     - PASS, 1.5 / 1.5
     - PASS, 1.6 / 1.6
   * - ``test=reset``
     - 337,336
     - 79,368
     - PASS, 1.2 / 1.2
     - PASS, 1.1 / 1.3
     - PASS, 0.9 / 0.6
   * - ``test=backpressure +seed=2``
     - 175,040
     - 41,183
     - PASS, 0.8 / 0.8
     - PASS, 0.6 / 0.8
     - PASS, 0.4 / 0.4
   * - ``test=floor``
     - 428,861
     - 100,902
     -
     - PASS, 1.0 / 1.7
     -

The workload's figures were equal on both sides in every revision:
``iteration_cycles`` 52451, ``transform_cycles`` 24675 and
``symbol_cycles`` 868006. The clamp revision's seven shared runs give the
base's traces to the byte, because their sets leave ``floor_enable``
clear. The metal-only revision's reset run differs from the base's, since
its patched testbench mutes two symbols in it.

.. list-table::
   :header-rows: 1

   * - Command (commit 0ffef77)
     - Empty build folder
     - Builds reused
   * - ``make trace-runs``
     - 90 s (builds 35.7 and 35.9 s)
     - 17 s
   * - ``make eco-trace-runs``
     - 109 s (builds 46.1 and 42.6 s)
     - 24 s
   * - ``make metal-trace-runs``
     - 80 s (builds 35.7 and 28.1 s)
     - 25 s

The first of these also extracted the baseline commit. The base's traces
take 117 MB per side, 84 MB of them the super frame run's, and the build
folder of all three revisions 1.6 GB.

Planted failure
---------------

``--plant-delay PORT`` delays one port by one ``clk`` cycle in the working
tree's traces before they are compared. ``make trace-runs
TRACE_RUNS_FLAGS="--plant-delay iq_valid"`` at 0ffef77 failed every run at
the first rising ``iq_valid``, and the script exited 1::

    planted fault: iq_valid delayed by one clk cycle in the working tree's traces
    test=workload                3,021,703   710,946  FAIL    8.4 / 8.0
        clk cycle 1,446,849 iq_valid: baseline 1, working tree 0
    test=superframe              5,519,025 1,298,516  FAIL    23.4 / 24.8
        clk cycle 62,382 iq_valid: baseline 1, working tree 0
    test=modes                   2,128,984   500,907  FAIL    8.1 / 7.3
        clk cycle 62,382 iq_valid: baseline 1, working tree 0
    test=framing                   141,735    33,347  FAIL    0.3 / 0.3
        clk cycle 62,382 iq_valid: baseline 1, working tree 0
    test=abnormal                  440,387   103,614  FAIL    1.6 / 0.9
        clk cycle 176,382 iq_valid: baseline 1, working tree 0
    test=reset                     337,336    79,368  FAIL    1.3 / 1.2
        clk cycle 62,382 iq_valid: baseline 1, working tree 0
    test=backpressure,seed=2       175,040    41,183  FAIL    0.9 / 0.6
        clk cycle 62,382 iq_valid: baseline 1, working tree 0
    TRACE RUNS FAIL

A change of the RTL was also tried and not committed: a third stage in
``reset_sync``, which releases both synchronized resets one cycle later.
All seven runs still ended in ``BENCH PASS`` and six of the seven traces
were equal. The reset run, in which the ring is written from the first
``ring_clk`` edge after a ring reset during a transfer, differed::

    test=reset                     337,336    79,368  FAIL    0.9 / 1.2
        clk cycle 81,260 ring_out: baseline 1, working tree 0
        ring_clk cycle 19,120 ring_out: baseline 1, working tree 0

The other failures were each seen once, on edits that were not committed:
one baseline digest changed in ``runs/trace_runs_digests.txt`` (``the
baseline's trace differs from the recorded one``), and a three-second
limit on each simulation (``the baseline's trace has no end record: the run
did not finish``).

Not checked
-----------

- Only the RTL in Verilator was traced. The four-state simulator and the
  netlists were not.
- The testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` at zero,
  so the traces show no scan shift. The scan shift has its own check.
- A change that moves no port in the bench's runs passes, whatever it does
  inside the block.
- The trace runs are not part of ``make ci`` or ``make signoff``.
