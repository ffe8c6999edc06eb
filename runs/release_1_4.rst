Release 1.4
===========

Release 1.4 adds the 98.304 MHz speed grade ``lagan_mod_98m``: the base's
RTL of release 1.3, unchanged, laid out again in the same outline with
``clk`` at 10.172 ns and 0.353 ns of setup uncertainty at the slow corner.
The three 85 MHz revisions are release 1.3's, with final DEFs byte-identical
to it. What changed:

- the grade's constraints (``flow/lagan_mod_98m*.sdc``), settings
  (``flow/lagan_mod_98m.mk``), design file and configuration
  (``signoff/lagan_mod_98m.toml``, with a goal of 10.172 ns on
  ``period_clk_ns``); the mode tables moved from the common configuration
  into each configuration's own file, unchanged for the 85 MHz revisions;
- two flow stages that only the grade's settings turn on: capture skew on
  the three 2048x64 SRAMs' read data registers and a buffer tree for the
  core's reset fan-out, each from a report of the first layout
  (``runs/grade_98m.rst``);
- the specification's cycle counts at 98.304 MHz and a bench of the
  sustained workload at the product's mode D spacing
  (``runs/grade_bench.rst``);
- ``make signoff`` builds and signs off four configurations, with the
  grade's own checks (``make grade-checks``) and bench (``make
  grade-bench``); CI runs the grade's function, bench and placement.

Record run
----------

``signoff run signoff/lagan_mod_98m.toml --record``, a whole run with
every check, on the grade's layout of 0edf5dc's sources, gave ``SIGNOFF
PASS`` with 29 checks and added the grade's 17 rows to
``runs/signoff.csv`` (commit 1944bda); the 85 MHz rows did not change.

Plain sign-off of the release commit
------------------------------------

A plain ``make signoff``, as the README gives it, ran in a fresh clone of
1944bda beside the project's folder, with an empty build folder and
``THREADS`` = 8, while up to two ``--release`` runs shared the machine. It
built the three revisions, the grade and their views, signed the four off,
two at a time, and ran the project's own checks on each, the front unit
benches, the port traces of every bench run of the three revisions, the
SRAM access counts, the power breakdowns, the four final equivalence
proofs, the grade's checks and the bench at the product's spacing, and
exited 0 after 169 minutes (04:27 to 07:16).

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod_98m: 30 passed; not applicable: frozen, rebuilt, levels, faults

The grade's goals are ``period_clk_ns`` at most 10.172 (10.172), ``power_mw``
at most 19.5 (17.634), the iteration at most 54,000 cycles and the die
area. The final DEFs' SHA-256 begin 902ca89ed5610d4e (base),
fa12165f3eb0f9a3 (clamp) and a802263397c9d374 (metal-only), as in release
1.3, and 3f99c6987b3f8cc2 (grade), as in the build of the record run; the
synthesized netlists are equal too. The GDS files differ between builds in
their time stamps alone.

=============================  ============  ============  ============  ============
Figure                         Base          Clamp         Metal-only    Grade
=============================  ============  ============  ============  ============
clk period, ns                 11.764        11.764        11.764        10.172
setup slack, slow corner, ns   +1.528        +1.529        +1.528        +0.134
hold slack, fast corner, ns    +0.102        +0.101        +0.102        +0.103
registers on port paths, ns    0.103         0.098         0.103         0.326
power, mW                      15.333        15.342        15.334        17.634
static IR drop                 0.040%        0.040%        0.040%        0.099%
synthesized cells              42,568        42,803        42,622        42,473
mutants caught                 26/30 18/20   26/30 18/20   26/30 18/20   26/30 18/20
bench CPU, s                   23.0          22.7          18.0          18.1
=============================  ============  ============  ============  ============

The grade's mutants are the base's six survivors (9, 13, 20, 22, 99, 105),
and ``make macro-accesses`` catches number 13 on the shared RTL
(``runs/mutants.rst``). Its coverage is 98.7% of lines and 97.8% of
branches.

Every own check passed on each configuration: scan shift, the one-clock
chain check (6,172, 6,195, 6,172 and 6,172 flops in nine chains), four-state
reset of RTL and netlist, floorplan (52.11%, 52.13%, 52.13% and 52.26%),
clock report, spare map (2,199 spares; 10 used in the metal-only revision),
the clamp's scan links (``SCAN LINKS PASS: 46 links``), ECO FROZEN, COMPARE
LAYERS, VIEWS in corner order, the views' output arrivals, ``front: 10
passed, 0 failed``, ``TRACE RUNS PASS`` for the three revisions, ``ACCESS
PASS``, the power breakdowns (each equal to its run's ``power_mw``) and
EQUIVALENT for the four final netlists. The grade's registers on port paths
lie from -0.134 to +0.297 ns of the mean arrival at the slow corner; the
latest is ``u_output_stage.u_buffer_b.read_data[17]``, the first register of
scan chain 7, behind the capture skew. ``make grade-bench``::

    test=workload,case=workload_98m BENCH PASS    3465790 cycles    4.3 s
    test=workload                BENCH PASS    3022323 cycles    4.9 s

Release bars
------------

``signoff run --release`` ran on each configuration in the project's own
folder, on its build of the same sources (final DEFs and synthesized
netlists equal to the plain run's, above), each with its own output folder,
beside the plain run, with at most three sign-offs on the machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod_98m: 30 passed; not applicable: frozen, rebuilt, levels, faults

A run of the base with the new configuration file (mode tables in its own
file) on the same build, before the record, also passed with ``record``
compared (30 passed). A first ``--release`` run of the clamp revision was
stopped early, when the machine came to four sign-offs at once, and run
again; a first ``--release`` run of the base was stopped for the same
reason.

Not run
-------

The grade's recovery from ``test_mode`` is timed by the flow alone, since
both sign-off modes hold ``test_mode``. Its port traces are not compared
with the 85 MHz revisions'. No run reaches a symbol deadline at 98.304 MHz.
