Release 1.0
===========

Release 1.0 stands on commit 1436e1c. ``make signoff SIGNOFF_FLAGS=--record``
ran in a fresh clone of that commit, beside the project's folder so that
the lock comparison could read the locked files, with an empty build
folder and ``THREADS`` = 8. In 53 minutes it synthesized and laid out the
base, built the ECO revision on the base's final database, wrote the views
of both, ran ``signoff run`` on both configurations side by side with
``--record``, and then the project's own checks on each. The make exited 0.
The figures it recorded are committed in ``runs/signoff.csv`` (written by
``signoff run --record``).

Both final databases came out byte-identical to the ones of the earlier
builds (``runs/base_closure.rst``, ``runs/eco.rst``): the base's final DEF
begins 35902c783e79 and the ECO's a0430a96941508af in SHA-256.

Base (``signoff/lagan_mod.toml``)
---------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        11 of 11 items passed, 47 s
    PASS  slack        39 of 39 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  mutants      2 of 2 items passed, 1547 s
    PASS  gatesim      14 of 14 items passed, 1815 s
    PASS  ir           2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 2751 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO (``signoff/lagan_mod_eco.toml``)
------------------------------------

::

    PASS  bench        12 of 12 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  frozen       8 of 8 items passed, 485 s
            note: clock_tree: frozen.except allows 23 changes
    PASS  mutants      2 of 2 items passed, 1678 s
    PASS  drc          3 of 3 items passed, 2728 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
   * - scan shift through every chain
     - SCAN PASS
     - SCAN PASS (9 chains, 6,214 flops)
   * - four-state reset check, RTL and netlist
     - RESET PASS, RESET PASS
     - RESET PASS, RESET PASS (patched RTL, final netlist)
   * - floorplan check
     - pass
     - pass
   * - clock report
     - leaves of 8 loads at most
     - leaves of 8 loads at most (19 leaves hold 8)
   * - SRAM places and Metal1 and Metal5 supply shapes against the base
     -
     - ECO FROZEN PASS
   * - trace comparison with the baseline
     - TRACE PASS
     - TRACE PASS (``floor_enable`` clear)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, slow corner
     - +1.257 ns
     - +1.043 ns
   * - hold slack, fast corner
     - +0.046 ns
     - +0.051 ns
   * - registers on port paths from the mean arrival
     - 0.100 ns
     - 0.119 ns
   * - ``clk`` insertion delay, slow corner
     - 1.94 ns
     - 1.94 ns
   * - synthesized cells (without buffers and ties)
     - 48,811 (45,342)
     - 49,069 (45,707)
   * - placed cells, cell area
     - 55,976, 851,170 um2
     - 56,280, 855,816 um2
   * - instances added, moved, resized, removed
     -
     - 304, 0, 0, 0 (853 nets rerouted)
   * - power, sustained workload
     - 22.5 mW
     - 22.6 mW
   * - static IR drop
     - 0.047%
     - 0.047%
   * - coverage, lines and branches
     - 99.5%, 99.0%
     - 99.5%, 99.0%
   * - mutants caught
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench CPU time (``rtl_simulation_s``)
     - 32.0 s
     - 39.2 s

Both sign-off runs and, at first, the continuous-integration check of the
same commit shared the machine, at a load of up to 30 on 15 cores. The
bench's CPU time grew with that load: the ECO's eight runs took 39.2 s of
the 40 s that the bench may take, against 27.2 s on a quieter machine
(``runs/eco_bench.rst``). A release run on a loaded or slower machine can
therefore time the bench out.

The ECO's mutant draw left the five survivors of the base revision
(``runs/mutants.rst``), numbered 7, 18, 19, 99 and 105 there; the arguments
of that record hold for them unchanged.

Release bars
------------

``signoff run signoff/lagan_mod.toml --release`` and ``signoff run
signoff/lagan_mod_eco.toml --release`` ran afterwards in the same clone on
the same build, side by side, and compared the figures with the
``runs/signoff.csv`` just written::

    PASS  drc          3 of 3 items passed, 1725 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open. The bench's CPU time was 28.3 s (base) and 28.2 s (ECO) in
these runs. The release bars leave out the kit's extra DRC rules at this
size; the run above ran them and passed.

Built again from its record commit
----------------------------------

Release 1.0 is named by commit 62ff97f, which added this run's
``runs/signoff.csv`` and changed no source after 1436e1c. A plain ``make
signoff``, as the README gives it, ran in a fresh clone of 62ff97f beside
the project's folder, with an empty build folder, on a newly installed
machine of the same kind and the same tool versions, after the release 1.2
run. In 52 minutes it ended in ``SIGNOFF PASS`` for ``lagan_mod`` (30
passed) and ``lagan_mod_eco`` (31 passed), ``record`` compared (19 of 19 and
20 of 20 figures), and every project check passed (scan shift, four-state
reset of RTL and netlist, floorplan, clock report, ECO frozen, trace
comparison); the make exited 0. Setup +1.257 and +1.043 ns, hold +0.046
and +0.051 ns and 304 ECO instances, as recorded; the final DEFs again
began 35902c783e79 (base) and a0430a96941508af (ECO) in SHA-256. The
benches took 32.8 and 30.3 s of CPU.

The slow and fast timing views that this commit builds are not to be used
(``runs/timing_views.rst``): ``scripts/check_views.py`` printed ``VIEWS
FAIL`` on both revisions' views of this run.
