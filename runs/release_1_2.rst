Release 1.2
===========

Release 1.2 is commit d550e77, which holds the figures of its release run
in ``runs/signoff.csv``; the run was made on commit 3889f0a, whose sources
(RTL, patches, benches, flow, settings and sign-off configurations) are
those of the release commit. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone
of 3889f0a beside the project's folder, so that the lock comparison could
read the locked files, with an empty build folder and ``THREADS`` = 8. In
115 minutes it synthesized and laid out the base with its spare
pool, built the clamp revision and the metal-only revision on the base's
final database, wrote the views of all three, ran ``signoff run`` on the
three with ``--record`` (two at a time, each started after the previous
one's bench), and then the project's own checks on each and the front unit
benches. The make exited 0.

``signoff run --release`` then ran on each configuration on the same build,
with its own output folder, two at a time and no two benches together:
``SIGNOFF PASS`` for all three, ``record`` compared (base 30 passed in 36 minutes, ECO 31 in 23, metal-only 31 in 21).

The final databases are deterministic: the base's final DEF of the release
run equals the one built earlier in the project's folder (SHA-256 beginning
01aeb4992c4ae8db). The pin shapes of the metal-only revision's LEF view
equal release 1.1's (antenna figures aside). ``make metal-equivalence`` on
the release run's metal-only netlist and ``make eco-equivalence`` on its
clamp netlist both ended EQUIVALENT (exit 0).

Earlier runs
------------

A first sign-off of all three revisions side by side (the layouts of the
project's folder, sources as of commit 5fbafba) passed every check of the
base and the clamp revision but ``gatesim``, where the superframe case's
gate-level runs went past their 20 minute time-out while five sign-off runs
shared the machine (375 s of CPU each); the three runs' design rule checks
then overlapped and the machine ran out of memory, which killed the
metal-only revision's run. Sign-off's time-outs were doubled (``patience``
= 2) and the runs go two at a time since then. A release run of commit
335736f was stopped in its first minutes for the same reason, before its
sign-offs had reached those checks.

Base (``signoff/lagan_mod.toml``)
---------------------------------

::

    PASS  bench        11 of 11 items passed, 33 s
    PASS  electrical   19 of 19 items passed, 145 s
    PASS  slack        39 of 39 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 1599 s
    PASS  gatesim      14 of 14 items passed, 1602 s
    PASS  lvs          13 of 13 items passed, 1658 s
    PASS  ir           2 of 2 items passed, 1979 s
    PASS  drc          3 of 3 items passed, 2756 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO (``signoff/lagan_mod_eco.toml``)
------------------------------------

::

    PASS  bench        12 of 12 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  frozen       8 of 8 items passed, 408 s
    PASS  gatesim      16 of 16 items passed, 1715 s
    PASS  drc          3 of 3 items passed, 2755 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The clamp revision added 307 instances on the new base and moved, resized
and removed none (goal: at most 400 added or moved).

Metal-only (``signoff/lagan_mod_metal.toml``)
---------------------------------------------

::

    PASS  bench        11 of 11 items passed, 36 s
    PASS  slack        39 of 39 items passed, 184 s
    PASS  crossings    8 of 8 items passed, 249 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  frozen       7 of 7 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  gatesim      14 of 14 items passed, 1937 s
    PASS  lvs          13 of 13 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 3218 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` held ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` against the base's final DEF, and the goal
``metal_cells_changed`` (cells added, removed, moved and resized) was 0; 30
nets were rerouted (``runs/metal_eco.rst``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Metal-only
   * - scan shift through every chain
     - SCAN PASS (887 shift cycles)
     - SCAN PASS (896)
     - SCAN PASS (887)
   * - four-state reset, RTL and netlist
     - RESET PASS, RESET PASS
     - RESET PASS, RESET PASS
     - RESET PASS, RESET PASS
   * - floorplan, spares counted
     - pass, 52.96% at placement
     - pass, 52.98% on the final layout
     - pass, 52.98% on the final layout
   * - clock report
     - written
     - written
     - written
   * - trace comparison with the baseline
     - TRACE PASS
     - TRACE PASS
     - TRACE PASS
   * - spare map against the pool list
     - pass, 184 spares, 0 used
     -
     - pass, 184 spares, 12 used
   * - lower layers and SRAM places against the base
     -
     - ECO FROZEN PASS
     -
   * - layers against the base's GDS
     -
     -
     - COMPARE LAYERS PASS, Metal2 to Metal5 and Via1 to Via4 differ
   * - touched paths (``make eco-paths``, ``make metal-paths``)
     -
     - written
     - written

The front unit benches passed after them: the permutation against clause
7.6 (10 configurations, 17,806 cells, 0 mismatches) and ``front: 10 passed,
0 failed`` with every table entry reached.

Bench times
-----------

.. list-table::
   :header-rows: 1

   * - Revision
     - Started
     - Bench ended
     - ``rtl_simulation_s``
   * - base
     - 10:27:53
     - after 33 s
     - 28.98
   * - ECO
     - 10:28:28
     - after 46 s
     - 25.14
   * - metal-only
     - 11:14:01, when the base's run ended
     - after 36 s
     - 25.12

``runs/bench_time.rst`` gives the times by run.

Built again from its record commit
----------------------------------

A plain ``make signoff``, as the README gives it, ran in a fresh clone of
d550e77 beside the project's folder, with an empty build folder on a newly
installed machine of the same kind and the same tool versions. In 88
minutes (the project's CI ran beside it for its first 14) it ended in
``SIGNOFF PASS`` for ``lagan_mod`` (30 passed), ``lagan_mod_eco`` (31) and
``lagan_mod_metal`` (31), ``record`` compared in each (19 of 19, 20 of 20
and 20 of 20 figures), and every project check and the front unit benches
passed; the make exited 0. Setup +1.389 ns in all three, hold +0.101,
+0.101 and +0.102 ns, 307 ECO instances, as recorded; the base's final DEF
again had the SHA-256 beginning 01aeb4992c4ae8db. The benches took 30.6,
35.0 and 34.9 s of CPU (``rtl_simulation_s``).

The slow and fast timing views that this commit builds are not to be used;
``runs/timing_views.rst`` gives the reason and release 1.2.1 the correction.
