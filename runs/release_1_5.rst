Release 1.5
===========

Release 1.5 mends two faults of the RTL in every configuration: a strobe now
drops the symbol still leaving from its own cycle on, and the
longest-iteration status times only iterations that end. The base and the
98.304 MHz grade are new layouts of the mended RTL with the flow and
settings of release 1.4; the clamp and metal-only revisions are made on the
new base by their own scripts, as before.

Faults
------

The output stage stopped a leaving symbol only when the sequencer's send
request reached it, and set its cut pulse only there. For a normal or zero
start that request comes two cycles after the strobe, for a late start at
the end of the copy pass, and for a strobe with nothing to start never. The
output stage therefore went on loading samples of the old symbol in the
strobe's own cycle and after it: one or two stale samples led the next
symbol, a cut symbol ran on through a late start's copy, and a strobe with
nothing to start let the rest of the symbol leave and counted no cut. The
bench held ``iq_ready`` low for 32 cycles after every strobe that met a
leaving symbol, so no run showed it.

The sequencer started timing an iteration when its clip pass issued and
stopped at the end of the inverse transform. An iteration abandoned by a
strobe after its clip pass was timed on into the next symbol's zero pass,
load and first inverse transform.

Fix
---

``sym_strobe`` blocks the output stage's load in its own cycle, clears the
symbol being sent and sets the cut pulse when one was leaving; the start
request no longer cuts. The output stage's clock gate takes the cut pulse as
an enable, so the pulse clears the next cycle. The sequencer stops timing an
iteration when the next symbol begins. The strobe's input path now also ends
at the output stage's registers, within the 6.4 ns budget that the port had.

Tests
-----

The cut check of the bench now follows the specification in every run: at
the strobe's edge the sample offered before it must be the next transfer,
and the transfer after it the new symbol's first sample, or nothing; a
strobe that finds only the last sample waiting is not a cut. The seven
earlier runs keep their stimulus. Two runs are new.

- ``cuts`` feeds the first four frames of the ``superframe`` case one at a
  time to a converter that takes one sample in eight through every strobe,
  so every strobe cuts. Strobes that start the next symbol at once, late
  (during its copy) and as a zero symbol fall at each of the eight offsets
  from a transfer, a strobe with nothing to start at four offsets (with the
  converter at one in four), and one strobe at a last sample waiting. The
  status counts are checked at the end (late 39, zero 8, cut 59,
  underrun 8).
- ``iteration_status`` strobes the ``abnormal`` case's symbols in the first
  clip pass, an inverse transform, a forward transform and a mask sweep, and
  reads the status after each against the measured spacing of clip passes
  less one (52,450).

Both pass on the mended RTL and fail on the RTL of 75cc90b (release 1.4's
sources), run with the new bench in a separate checkout::

    ERROR cuts cycle 94584: symbol 1 (1 A) sample 0: expected 02420dc1, seen 0c1cfa46
    ERROR cuts cycle 375504: symbol 10 (10 A) sample 0: expected 1106f788, seen 00000000
    ERROR cuts cycle 495521: iq_valid raised after strobe 17, which had no symbol to start
    status at the end: late 20 zero 27 cut 56 underrun 8 framing 0 refused 0
    cuts: 60 of 60 symbols received, 12906 cells taken, 65 strobes, 88 errors
    ERROR iteration_status cycle 89669: after a strobe in the first clip pass the status gives a longest iteration of 28802 cycles, expected 0
    ERROR iteration_status cycle 361196: after a strobe in the forward transform the status gives a longest iteration of 53478 cycles, expected 52450
    ERROR iteration_status cycle 415698: after a strobe in the mask sweep the status gives a longest iteration of 54511 cycles, expected 52450

The strobe in the inverse transform reads the same on both RTLs, since an
iteration that ends there was always timed whole. A copy of the mended
sequencer that stops timing at any strobe read 0 there and failed. The two
runs add about 4 s of CPU to the bench (2.9 s and 0.9 s quiet). They also
pass in the four-state simulator.

The late-start, zero-symbol and nothing-to-start strobes of ``cuts`` and
the strobes of ``iteration_status`` after its first come closer than the symbol budget
that the specification sets as the least strobe spacing, as the probes of
``abnormal`` and ``workload`` did before. A timing unit that keeps the rule
meets those cases only after an underrun or a reset, which these runs do
not reproduce. The strobes that start the next symbol at once are a symbol
budget apart, within the eight cycles of the offset. The bench assumes that the assembler finishes a symbol within
8,000 cycles of its last cell, which the specification does not give.

Port traces
-----------

``scripts/trace_runs.py ca07c82`` on 42120fa compared every earlier run's
port traces, cycle by cycle, with those of ca07c82's sources:

::

    revision base: baseline ca07c82b2762 (design.json of its tree), working tree 42120fa (design.json)
    test=workload                3,021,703   710,946  PASS    5.7 / 4.5
        figures equal: iteration_cycles 52451, symbol_cycles 868006, transform_cycles 24675
    test=superframe              5,519,025 1,298,516  PASS    11.6 / 12.3
    test=modes                   2,128,984   500,907  PASS    3.5 / 3.6
    test=framing                   141,735    33,347  PASS    0.3 / 0.3
    test=abnormal                  440,387   103,614  PASS    0.7 / 0.7
    test=reset                     337,336    79,368  PASS    0.6 / 0.6
    test=backpressure,seed=2       175,040    41,183  PASS    0.6 / 0.6
    test=cuts                            -         -  FAIL    - / 4.1
        not a run of the baseline
    test=iteration_status                -         -  FAIL    - / 1.4
        not a run of the baseline

The clamp revision (with its ``floor`` run) and the metal-only revision gave
the same: every earlier run equal, the two new runs absent from the
baseline. The baseline of ``make trace-runs`` is now 42120fa; the digests of
the earlier runs' traces are unchanged and only their commit moved. ``make
trace-compare`` (the workload with a converter ready 11 cycles in 16,
against 079d414) passed on all three revisions.

Layouts
-------

The base and the grade were laid out again from synthesis with the flow of
release 1.4 (about 90 s each on eight threads), and the clamp and
metal-only revisions made on the new base. A fresh clone gave final DEFs
byte-identical to the working tree's. The flow's figures after hold repair,
and sign-off's ``slack`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Change on the base
   * - base
     - +1.276 / +0.106
     - +1.358 / +0.102
     - new layout
   * - ECO
     - +1.386 / +0.105
     - +1.358 / +0.101
     - 214 instances added, none moved
   * - metal-only
     - (base layout, rerouted nets)
     - +1.358 / +0.102
     - 10 spares wired, no cell changed
   * - 98.304 MHz grade
     - +0.137 / +0.085
     - +0.134 / +0.102
     - new layout

The strobe's new path into the output stage is not among the grade's paths
within 1.0 ns of failing at the routed stage; its worst path is still an
SRAM read into the read data registers (+0.137 ns), and its recovery from
``test_mode`` is +0.757 ns.

The metal-only patch stopped at first on the new base
(``metal_patch: the clock gate of u_cell_interleaver.read_index[0]$_DFFE_PP0P_
is itself behind a gate``). Synthesis of the mute patch's copy had moved the
enable of ``read_index[5:0]`` from their clock gate into their data inputs,
behind a second gate, so their data signatures differed from the base's and
the script took them for changed registers. ``scripts/metal_patch.py`` now
compares a register's next state with the enables of every gate on its
clock folded in, where the data differ; the patch then changes
``send_zero`` alone, with three new registers on ten spares, as on release
1.4's base. The final netlist is proved equal to the patched RTL by ``make
metal-equivalence``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 04dcd2b
with an empty build folder and ``THREADS`` = 8 (01:40 to 03:38), with CI
in another clone for 20 minutes of it. It built every layout and view
(final DEFs byte-identical to the working tree's), signed the four
configurations off two at a time with ``--record``, and then ran the
project's own checks.

::

    SIGNOFF PASS lagan_mod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lagan_mod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lagan_mod_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS lagan_mod_98m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Metal-only
     - Grade
   * - setup slack, slow corner (ns)
     - +1.358
     - +1.358
     - +1.358
     - +0.134
   * - hold slack, fast corner (ns)
     - +0.102
     - +0.101
     - +0.102
     - +0.102
   * - registers on port paths, from the mean arrival (ns)
     - 0.095
     - 0.095
     - 0.095
     - 0.091
   * - synthesized cells
     - 42,606
     - 42,829
     - 44,604
     - 42,864
   * - power, sustained workload, typical corner (mW)
     - 15.61
     - 15.62
     - 15.61
     - 17.46
   * - static IR drop (%)
     - 0.075
     - 0.074
     - 0.075
     - 0.048
   * - lines / branches covered (%)
     - 98.8 / 98.1
     - 98.8 / 98.1
     - 98.8 / 98.1
     - 98.8 / 98.1
   * - mutants caught, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - bench CPU, all runs (s)
     - 21.9
     - 23.1
     - 23.5
     - 20.2
   * - change on the base
     - new layout
     - 214 instances added
     - 0 cells changed
     - new layout

The mutants that survive are the six changes of release 1.4 in every
configuration (numbers 9, 13, 20, 22, 99 and 105 in the base, where the
clamp revision's draw numbers the first one 8; ``runs/mutants.rst``). Power
is 0.28 mW above release 1.4's in the 85 MHz revisions and 0.17 mW below it
in the grade, on new layouts of nearly the same netlist; the difference was
not broken down against release 1.4's layouts. Sign-off's
``equiv`` notes again that 476 of 20,544 compare points in the base rest on
random cycles; the final proofs of ``make signoff`` cover them.

The project's own checks all passed after the four runs: scan shift,
one-clock chains (6,172 flip-flops in nine chains in the base and the
metal-only revision, 6,195 in the clamp revision), four-state reset on RTL
and netlist, floorplan, clock report, trace comparison, spare map and views
on every configuration; the clamp revision's frozen layers and its 46 scan
links; the metal-only revision's layer comparison; the front unit benches;
``make trace-runs``, ``eco-trace-runs`` and ``metal-trace-runs`` against
42120fa (every run, the two new ones included, equal); the SRAM access
counts (no repeated twiddle read); the power breakdowns; the four final
netlists proved EQUIVALENT to their RTL; and the grade's bench at the
product's mode D spacing (``BENCH PASS``, 3,465,790 cycles).

Release runs
------------

``signoff run --release`` then ran on each configuration of the same
build, at the release commit 8077b70 with the new record in place, with its
own output folder: the base and the clamp revision from 03:42, beside CI in
another clone for 26 minutes, and the metal-only revision and the grade from
04:34, so that up to four ran at once. All four passed with ``record``
compared, ending at 05:23:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod_98m: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under that load the bench took 31.5, 29.7, 34.4 and 33.9 s of CPU (base,
clamp, metal-only, grade) of the 40 s allowed, against 21.9 to 23.5 s in
the record run.

No plain ``make signoff`` of the release commit has run; the record run's
sources are the release's, and the release runs compared its figures.
