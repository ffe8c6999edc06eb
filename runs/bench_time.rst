Testbench run time
==================

The sign-off builds the testbench once with Verilator and then starts the
seven runs of the bench side by side. Its figure ``rtl_simulation_s`` is the
sum of the CPU seconds that Verilator prints at the end of each run, so the
build (about 15 s, verilation and C++ with four jobs) is not part of it. The
time of the check itself (``seconds`` in ``report.json``) runs from the start
of the build to the end of the last run, and therefore holds the build and the
longest run. The sign-off's help does not say which of the two figures the
40 s of the bench entry is held against, and no limit was seen to act.

Runs
----

Both sign-off runs below used
``signoff run signoff/lagan_mod.toml --only bench --out DIR``, the first on
86f2655 (``DIR`` = ``/var/cache/lagan_mod/bench_work/before``), the second on
a771be1 (``.../before2``), whose bench, RTL and cases are those of 86f2655.
Other jobs shared the machine during both. Wall and CPU seconds come from the
end of each run's log::

    - Verilator: $finish at 65ms; walltime 15.632 s; speed 4.158 ms/s
    - Verilator: cpu 15.616 s on 1 threads; allocated 16 MB
    PASS  bench        11 of 11 items passed, 32 s

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - 86f2655 wall / CPU (s)
     - a771be1 wall / CPU (s)
   * - ``test=workload``
     - 3,021,703
     - 5.42 / 5.42
     - 6.04 / 5.88
   * - ``test=superframe``
     - 5,519,025
     - 15.63 / 15.62
     - 15.89 / 15.85
   * - ``test=modes``
     - 1,784,182
     - 4.83 / 4.82
     - 5.34 / 5.23
   * - ``test=framing``
     - 141,735
     - 0.50 / 0.50
     - 0.51 / 0.37
   * - ``test=abnormal``
     - 440,387
     - 1.10 / 1.10
     - 1.15 / 0.99
   * - ``test=reset``
     - 337,336
     - 0.89 / 0.89
     - 0.72 / 0.56
   * - ``test=backpressure,seed=2``
     - 175,040
     - 0.51 / 0.51
     - 0.47 / 0.37
   * - total (``rtl_simulation_s`` is the CPU sum)
     - 11,419,408
     - 28.89 / 28.85
     - 30.12 / 29.26
   * - time of the check
     -
     - 32.2
     - 31.2

Where the time goes
-------------------

The time follows the simulated cycles. The superframe run has 165 symbols, and
all but about 44,000 of its cycles lie between the first and the last strobe:
162 gaps of 32,200 cycles and 3 of 86,200, the shortest spacing that the
specification allows without iterations and with one (section Symbol
schedule). The engine's clock is enabled in 4,921,549 of its cycles (89%).

The run was counted under valgrind's callgrind (62.0 G instructions, 11,240 per
cycle). Verilator's ``--prof-cfuncs`` with gprof also put the bench's own code
at about 1%. The instructions split as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Share
   * - evaluation of the design by the generated model (regions, triggers and
       the SRAM models)
     - 80.7%
   * - Verilator's scheduling of delays and coroutines (the two clocks and
       the scenario's waits)
     - 13.4%
   * - reading the case files and setting up the memories at the start
     - 2.7%
   * - the bench's clocked block
     - 1.3%
   * - other library code
     - 1.8%

A cycle with the design idle (the workload run between the end of its first
symbol and its second strobe) still costs 6,730 instructions. A scratch copy
of the bench that skipped its clocked block in that stretch saved 135 of them.
String formatting happens only in messages and once per strobe. The 64-cycle
polls of the scenario are about 45,000 in the superframe run, each an idle time
step, which by estimate is under 0.2%. In the modes run the first strobe of a
segment waits on the twiddle table's refill after the core reset (26,300
cycles) rather than on the case's 20,000-cycle delay.

One cost is made by the bench. It offers each cell as soon as the previous one
was taken, and the block holds the first cell of a frame back while the
assembler still uses the buffer (specification, section Input). In the
superframe run a cell waits with ``cell_ready`` low for 4,445,160 cycles, in
eight holds of 448,000 to 833,000 cycles, and ``cell_valid`` keeps the front
clock running through them. The idle front clock costs about 1,200
instructions per cycle, about 9% of the run.

Holding a frame start back until ``cell_ready`` is high takes every cell in
the same cycle as before, and the logs of all seven runs stayed identical in
scratch copies. The bench must then act after a falling edge, which the
generated model pays for in every cycle of every run, and the saving in the
superframe run did not make up for it:

.. list-table::
   :header-rows: 1

   * - Frame start raised by
     - superframe, first 400,000 cycles
     - modes, whole run
   * - the clocked block, also run on the falling edge
     - -2.5%
     - +8.1%
   * - the clock generator, after it lowers ``clk``
     - -3.5%
     - +6.5%
   * - a process with event controls on ``cell_ready``
     - +5.8%
     - +21%

A second always block on the falling edge gave -0.7% over the whole
superframe run, and leaves ``cell_valid`` with two drivers. None of them was
kept.

Result
------

The bench was left unchanged, so the coverage and mutant runs were not
repeated. The total (``rtl_simulation_s``) stays at 28.8 to 29.3 s and misses
the 25 s aimed at.

Fewer cycles are the only way down. Two changes were tried in scratch copies
of the cases and passed. Gaps of 29,400 and 82,400 cycles in the superframe
run, 600 to 1,200 cycles above the longest processing seen (28,794 and 81,245
cycles), give 5,054,026 cycles (-8.4%), but lie below the specification's
shortest spacing, so the run would check the implementation's processing time
rather than the budget. Workload strobes at the budget of 896,200 cycles
instead of mode D's nominal period give 1,980,769 cycles, but change
``bench_cycles``, which is recorded, and the activity behind the power figure.
From the instructions per idle and busy cycle, the two together, with the
same gaps in ``modes``, would bring the total to about 26 s.

Release 1.1
-----------

Release 1.1 keeps the runs and their strobe spacings. Only ``modes`` grows,
from 1,784,182 to 2,128,984 cycles, because mode C now runs eight symbols
(``runs/mutants.rst``); the other runs simulate the same number of cycles as
in release 1.0. The table gives CPU seconds per run from ``signoff run
--only bench``, twice for each release on a quiet machine (the 1.0 bench from
a clone of commit 1436e1c, the 1.1 bench from a clone of 4e28b0f, whose RTL
and cases are the release's), and the release run of 776af2a, where both
sign-offs shared the machine.

.. list-table::
   :header-rows: 1

   * - Run (base)
     - Cycles (1.1)
     - 1.0 quiet
     - 1.1 quiet
     - 1.1 release run
   * - ``test=workload``
     - 3,021,703
     - 7.82, 7.51
     - 7.71, 8.09
     - 6.12
   * - ``test=superframe``
     - 5,519,025
     - 17.71, 15.01
     - 19.44, 16.42
     - 14.33
   * - ``test=modes``
     - 2,128,984
     - 4.48, 5.15
     - 5.13, 4.98
     - 4.57
   * - ``test=framing``
     - 141,735
     - 0.42, 0.22
     - 0.46, 0.53
     - 0.47
   * - ``test=abnormal``
     - 440,387
     - 1.17, 1.17
     - 0.81, 1.21
     - 0.93
   * - ``test=reset``
     - 337,336
     - 1.06, 1.03
     - 0.67, 1.13
     - 0.65
   * - ``test=backpressure,seed=2``
     - 175,040
     - 0.50, 0.59
     - 0.56, 0.46
     - 0.59
   * - total (``rtl_simulation_s``)
     - 11,764,210
     - 33.15, 30.68
     - 34.79, 32.82
     - 27.65
   * - ECO revision's total (eight runs, the floor run among them)
     -
     - 40.33, 27.60
     - 35.78, 37.13
     - 27.25

The same 1.0 bench took 27.6 s once and 40.3 s once on this machine within
minutes, so the host's variation is larger than the change. In the release
run the ECO's bench took 27.3 s of CPU against release 1.0's 39.2 s (37.9 s
in the release run of 4e28b0f, whose layout was later replaced), so the
margin to the 40 s did not shrink. The time still goes where the record above
says: the superframe run is about half of it, the workload a quarter and
``modes`` a sixth, all in the generated model's evaluation of the design.

Release 1.2
-----------

The base and clamp benches are release 1.1's. The metal-only revision's
bench is the base's with the mute set and cleared inside the second pass of
the ``reset`` run, in the 32,200-cycle gaps between strobes, so it simulates
the same cycles in every run. In the release run of commit 3889f0a the
sign-offs ran two at a time and each started once the previous one's bench
had ended, so no two benches shared the machine. CPU seconds per run, from
the end of each run's log:

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - ECO
     - Metal-only
   * - ``test=workload``
     - 7.24
     - 5.88
     - 5.60
   * - ``test=superframe``
     - 14.46
     - 12.48
     - 13.33
   * - ``test=modes``
     - 4.09
     - 3.70
     - 3.85
   * - ``test=framing``
     - 0.43
     - 0.23
     - 0.37
   * - ``test=abnormal``
     - 1.50
     - 0.70
     - 0.84
   * - ``test=reset``
     - 0.96
     - 0.67
     - 0.65
   * - ``test=backpressure,seed=2``
     - 0.31
     - 0.28
     - 0.48
   * - ``test=floor``
     -
     - 1.21
     -
   * - total (``rtl_simulation_s``)
     - 28.98
     - 25.14
     - 25.12

In the first sign-off of all three side by side, with benches also kept
apart but other runs beside them, the totals were 34.8, 32.4 and 27.2 s.

A plain ``make signoff`` of d550e77 on a newly installed machine, with the
project's CI running beside the first two benches, gave totals of 30.6, 35.0
and 34.9 s (``runs/release_1_2.rst``, Built again).

The plain ``make signoff`` of ca07c82 (release 1.2.1), alone on the machine,
gave 22.2, 34.7 and 30.5 s (``runs/release_1_2_1.rst``).
