Release 1.3
===========

Release 1.3 brings the three revisions from 23.0 mW to 15.3 mW on the
sustained workload at the typical corner, with every port trace of every
bench run unchanged and every other target held. The causes and the
savings are in ``runs/power_recovery.rst`` and ``runs/clock_gating.rst``.
What changed:

- synthesis lifts the delay limit of ``rst_n`` and the ``ring_clk`` budget of
  ``test_mode`` before it builds, so it gates the enables behind the core's
  reset synchronizer (1,009 inferred gates for 4,808 bits, 118 for 588
  before); the constraints of layout and sign-off are unchanged;
- each SRAM wrapper loads its read data register only in the cycle after a
  read, and the twiddle table skips a read at the address of its last read;
- 155 spare clusters of gates alone hold utilization at 52.11% of the rows;
- a goal ``power_mw`` max 19.5 in the common configuration of the three
  revisions;
- ``make signoff`` also compares the port traces of every bench run of
  each revision with release 1.2.1's, counts the SRAM accesses and breaks
  the power of each revision down.

Record run
----------

``make signoff`` in a fresh clone of 5b865e6 built the three revisions.
Its sign-off step stopped at once, since ``signoff run`` takes
``--release`` and ``--record`` only in separate runs. The record was then
written by ``signoff run --record --only
bench,size,placement,routing,power,slack,sdc,constrained,exceptions,parasitics,frozen,goals``
on each revision's layout of that build, which renews every recorded
figure, and committed as 45f941e. The checks that do not give a recorded
figure (DRC, LVS, gate-level simulation, mutants and the rest) ran in the
plain sign-off and the release runs below.

=============================  ==========  ==========  ==========
Figure                         Base        Clamp       Metal-only
=============================  ==========  ==========  ==========
power, mW                      15.333      15.342      15.334
synthesized cells              42,568      42,803      42,622
standard-cell area, um2        864,260     868,205     864,260
setup slack, slow corner, ns   +1.528      +1.529      +1.528
hold slack, fast corner, ns    +0.102      +0.101      +0.102
wire length, m                 2.727       2.761       2.731
ECO instances added                        220
metal-only cells changed                               0
=============================  ==========  ==========  ==========

Plain sign-off of the release commit
------------------------------------

A plain ``make signoff``, as the README gives it, ran in a fresh clone of
45f941e beside the project's folder, with an empty build folder and
``THREADS`` = 8, while other runs shared the machine. It built the three
revisions and their views, signed the three off and ran the project's own
checks on each, the front unit benches, the port traces of every bench run
of each revision, the SRAM access counts, the power breakdowns and the three
final equivalence proofs, and exited 0 after 118 minutes.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

The goal ``power_mw`` max 19.5 passed in each (``goals``). The final DEFs'
SHA-256 begin 902ca89ed5610d4e (base), fa12165f3eb0f9a3 (clamp) and
a802263397c9d374 (metal-only), as in the build of the record runs and in a
third build of the same sources.

=============================  ==========  ==========  ==========
Figure                         Base        Clamp       Metal-only
=============================  ==========  ==========  ==========
registers on port paths, ns    0.103       0.098       0.103
static IR drop                 0.040%      0.040%      0.040%
lines, branches covered        98.7, 97.8  98.7, 97.8  98.7, 97.8
mutants caught                 26/30 18/20 26/30 18/20 26/30 18/20
bench CPU, s                   20.8        26.3        25.4
=============================  ==========  ==========  ==========

One new mutant survives in each revision, in the twiddle table's read
enable, and ``make macro-accesses`` now catches it (``runs/mutants.rst``).

Every own check passed on each revision: scan shift, the one-clock chain
check (6,172, 6,195 and 6,172 flops in nine chains), four-state reset of RTL
and netlist, floorplan (52.11% placed, 52.13% on the clamp and metal-only
final layouts), clock
report, trace comparison, spare map, ECO FROZEN, COMPARE LAYERS, the scan
links of the clamp's flops (``SCAN LINKS PASS: 46 links``), VIEWS,
``front: 10 passed, 0 failed``, ``TRACE RUNS PASS`` for each revision, the
power breakdowns (each equal to its run's ``power_mw``), and the equivalence
checker's EQUIVALENT for all three final netlists.

``doc/layout.png`` is this run's picture of the base, ``doc/spare_map.csv``
its spare map and ``doc/spares.png`` the spare picture drawn from its final
DEF and GDS by ``scripts/spare_picture.py`` at 61c7b8b.

Global routing of the base ended with 2 tracks of overflow on 2 gcell edges
(release 1.2.2: 1 track); detailed routing finished with no violation, and
sign-off's ``routing`` and ``drc`` checks passed.

Release bars
------------

``signoff run --release`` ran on each revision on the plain run's build,
each with its own output folder: the base and the clamp revision while the
plain run signed the metal-only revision off, and the metal-only revision
after that, so that at most three sign-offs shared the machine::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

The benches took 17.5, 18.9 and 17.8 s of CPU. The clamp revision's eight
runs took (s): workload 4.09, superframe 9.43, modes 3.10, framing 0.21,
abnormal 0.68, reset 0.50, backpressure 0.26, floor 0.65.
