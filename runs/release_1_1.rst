Release 1.1
===========

Release 1.1 stands on commit 776af2a. ``make signoff SIGNOFF_FLAGS=--record``
ran in a fresh clone of that commit, beside the project's folder so that the
lock comparison could read the locked files, with an empty build folder and
``THREADS`` = 8. In 50 minutes it synthesized and laid out the base, built
the ECO revision on the base's final database, wrote the views of both, ran
``signoff run`` on both configurations side by side with ``--record``, and
then the project's own checks on each and the front unit bench. The make
exited 0. The figures it recorded are committed in ``runs/signoff.csv``
(written by ``signoff run --record``).

The final databases are deterministic: a build of the same commit in the
project's folder gave the same files, the base's final DEF beginning
7b5471bc046aa960 and the ECO's 1c5e3a901864442b in SHA-256. The pin shapes
of both LEF views equal release 1.0's.

An earlier release run, of commit 4e28b0f, also ended in ``SIGNOFF PASS``
for both revisions with every project check passing (53 minutes), but its
pins were not release 1.0's. That release was withdrawn before its
``--release`` runs ended; the pins were frozen and the load margin raised
(``runs/base_1_1.rst``), and the run below replaced it.

Base (``signoff/lagan_mod.toml``)
---------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        11 of 11 items passed, 34 s
    PASS  electrical   19 of 19 items passed, 127 s
    PASS  slack        39 of 39 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  gatesim      14 of 14 items passed, 1446 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  lvs          13 of 13 items passed, 1587 s
    PASS  ir           2 of 2 items passed, 1730 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lagan_mod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO (``signoff/lagan_mod_eco.toml``)
------------------------------------

::

    PASS  bench        12 of 12 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  frozen       8 of 8 items passed, 638 s
            note: clock_tree: frozen.except allows 23 changes
    PASS  mutants      2 of 2 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 2482 s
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
     - SCAN PASS
   * - four-state reset, RTL and netlist
     - RESET PASS, RESET PASS
     - RESET PASS, RESET PASS
   * - floorplan
     - pass, 52.74%
     - pass, 52.63%
   * - clock report
     - written
     - written
   * - SRAMs and lower grid layers against the base
     -
     - ECO FROZEN PASS
   * - trace comparison with the baseline 079d414
     - TRACE PASS
     - TRACE PASS
   * - touched paths (``make eco-paths``)
     -
     - selection +4.116 ns (lane 0), +2.150 ns (lane 1)

The front unit bench ran last::

    reach zw 74/74
    reach fac 260/260
    reach boosted 40/40
    reach dummy 4/4
    front: 10 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - setup slack, slow corner
     - +1.242 ns
     - +1.248 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.082 ns
   * - registers on port paths, from the mean clock arrival
     - 0.131 ns
     - 0.129 ns
   * - synthesized cells
     - 49,988
     - 50,340
   * - cell area
     - 864,228 um2
     - 868,954 um2
   * - ECO change
     -
     - 315 added, 0 moved, 0 resized, 0 removed, 869 nets routed again
   * - lines and branches covered
     - 98.7%, 97.8%
     - 98.7%, 97.8%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench CPU (``rtl_simulation_s``)
     - 27.6 s
     - 27.3 s
   * - power, sustained workload
     - 22.8 mW
     - 22.9 mW
   * - static IR drop
     - 0.051%
     - 0.051%

Release bar
-----------

``signoff run --release`` then ran on both configurations, on the same build
after the ``--record`` run, each with its own output folder::

    PASS  drc          3 of 3 items passed, 1828 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing stayed open. The release leaves out the kit's extra DRC rules at
this size; the ``--record`` run above ran them and passed. In both runs
sign-off notes that DRC reads the kit's SRAMs as black boxes and that it
did not check density.

Continuous integration
----------------------

``CI=true bash .ci/run`` in a fresh clone of 776af2a with an empty
``HOME`` gave 9 passed and 0 failed in 17 minutes 32 s, while the two
``--release`` runs shared the machine: the model's tests (7 s), the front
unit bench (123 s), ``lock,design,bench,coverage,mutants`` (662 s),
placement (39 s), the floorplan check (11 s), the early sign-off (89 s),
equivalence of the placed netlist (31 s), the ECO's patched copy (3 s) and
its ``lock,design,bench`` (85 s). The same steps on 4e28b0f, whose code
differs only in the pins and the load margin, took 9 minutes 27 s on an
otherwise idle machine.

Built again from its record commit
----------------------------------

After the release 1.2 run, a plain ``make signoff`` ran in a fresh clone of
bd61eff, the commit that holds this release's ``runs/signoff.csv``, beside
the project's folder with an empty build folder. In 44 minutes it ended in
``SIGNOFF PASS`` for ``lagan_mod`` (30 passed) and ``lagan_mod_eco`` (31
passed), ``record`` compared (19 of 19 and 20 of 20 figures), and every
project check and the front unit bench passed; the make exited 0. Setup
+1.242 and +1.248 ns, hold +0.082 ns and 315 ECO instances, as recorded.
