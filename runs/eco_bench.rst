ECO testbench run
=================

The ECO revision gives chain bit 43 (CONTROL bit 11, ``floor_enable``) its
function, the minimum-envelope clamp of the clip unit. Every register set of
the base cases has the bit clear, so on the ECO revision the seven base runs
show only that the base behaviour is kept. The ECO bench therefore adds one run,
``test=floor``, on the case ``tests/cases_eco/floor``, which the reference
model writes with ``python3 -m model.gen_cases --revision eco --only floor``.
The base runs and their cases are unchanged.

What the run checks
-------------------

Every check is made at the ports. The sign-off's design check finds no place
where the bench reaches inside ``dut``.

- The set of each segment must have bit 43 set. After the release of the
  first core reset the chain is read back through ``ring_out`` with the coder
  held, and bit 43 must read 1.
- Every sample of the four symbols is compared with the ECO expected data,
  from the first symbol on.
- Before the second frame of segment 0 a set of another frame format
  (occupancy 1) is loaded, with ``floor_enable`` clear and threshold 3000.
  Symbols 1 and 2 are assembled after it has arrived and must keep the floor
  and the threshold of their super frame.
- The status reads before the last strobe of each segment and at the end
  compare the configuration part of the chain (bits 231:32) with what was
  written.
- At the end, with the core idle, bit 43 is written 0 and must read back 0.

Case
----

The generator counts the samples that the clip passes read (one pass per
symbol, since the sets run 1 iteration):

.. list-table::
   :header-rows: 1

   * - Segment
     - T
     - Samples
     - Clipped
     - Raised
     - Zero
     - Within 3 below T/8
     - Within 3 above T/8
     - Raised with T u >= 2^30 - 2^17
   * - 0 (3 symbols)
     - 6000
     - 12,288
     - 210
     - 746
     - 2
     - 3
     - 7
     - 0
   * - 1 (1 symbol)
     - 32767
     - 4,096
     - 0
     - 3,672
     - 0
     - 2
     - 1
     - 29

Random cell data give no zero sample, so the generator changes SDC cells of
symbols 0 and 1 in pairs, chosen on a linear estimate and checked with the
model's transform, until the smallest time sample of each is zero (samples
3733 and 527). Six of the 2,843 cells of segment 0 were changed. Segment 1
also holds three raised samples with u = -32768 in one component, where the
magnitude of T u is 2^30 - 2^15.

Of the 18,204 expected samples, 18,135 differ from the base revision's output
for the same cells and sets.

Times
-----

``signoff run signoff/lagan_mod_eco.toml --only design,bench,coverage -j 4``
passed (lines 99.5%, branches 99.0%, with no ECO line among the misses). Other
jobs shared the machine (load 7 to 12). CPU seconds are those that Verilator
prints at the end of each run:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - CPU (s)
   * - ``test=workload``
     - 3,021,703
     - 6.46
   * - ``test=superframe``
     - 5,519,025
     - 13.47
   * - ``test=modes``
     - 1,784,182
     - 3.68
   * - ``test=framing``
     - 141,735
     - 0.54
   * - ``test=abnormal``
     - 440,387
     - 0.80
   * - ``test=reset``
     - 337,336
     - 0.97
   * - ``test=backpressure,seed=2``
     - 175,040
     - 0.51
   * - ``test=floor``
     - 428,861
     - 0.73
   * - total (``rtl_simulation_s``)
     - 11,848,269
     - 27.16

The floor run adds 3.8% to the cycles and 2.8% to the CPU time of the base
runs. The time of the check (build and longest run) was 54 s. A second run of
the same command under more load gave 31.83 s in total, with 0.75 s for the
floor run and 16.54 s for the superframe run.

Base RTL
--------

In a scratch copy, ``make eco-source ECO_PATCHES=eco/tb.patch`` put the bench
patch on the unpatched RTL, and ``--only bench`` then failed on the new run
alone::

    FAIL  bench        11 of 12 items passed, 37 s
            fail run/test=floor: BENCH FAIL, after: ERROR floor cycle 115859: symbol 0 (0 A) sample 0: expected f5e1fc63, seen f5e9fc60

Each of the four symbols fails at its first sample. The read-backs of bit 43
pass, because in the base revision the bit is reserved and reads back as
written. The simulator gives the same four errors on the base RTL and passes
on the ECO RTL.

Mutants
-------

``--only mutants -j 4`` (485 s) caught 27 of 30 overall and 18 of 20 in
control logic. The five survivors are those of the base revision's record
(Mutants), here numbered 7, 18, 19, 99 and 105. The draw holds no mutant in
the ECO's lines, so the floor run alone was tried on scratch copies of the ECO
RTL with one fault each:

.. list-table::
   :header-rows: 1

   * - Fault
     - Floor run
   * - ``superframe_floor_enable`` loaded as 0
     - fails at symbols 1 and 2
   * - ``symbol_floor_enable`` taken from the active set alone
     - fails at symbols 1 and 2
   * - ``floor_enable`` read from chain bit 44
     - fails at all four symbols
   * - ``raised_round_i`` without its + 1
     - fails at all four symbols
   * - ``raised_round_q`` with a 0 in place of the sign bit
     - fails at all four symbols
   * - ``process_floor_enable`` taken from the other slot
     - passes

Not checked
-----------

- Consecutive symbols with different ``floor_enable`` do not occur, so a
  fault that takes the bit of the other slot passes. A set that keeps the
  frame format takes effect at a symbol that depends on timing, which the
  generator refuses, and one with another format takes effect at the next
  super frame, 45 symbols later in mode A (about 3.9 M cycles).
- The floor decision for samples within a few LSB of T/8 does not reach the
  output. Raising such a sample changes it by 3 LSB at most, and the forward
  transform and the step round that away. With the model's boundary moved by
  up to 3 in magnitude either way, all four symbols stay the same. Moved by 6
  they differ in one or two symbols (464 to 896 samples), and moved by 12 in
  all four. The exact decision is left to the clip unit's sweep
  (``make eco-unit``).
- The two zero samples cannot show a lost ``P != 0`` term in the floor
  decision. With P = 0 the unit phasor is 0, so the raised sample
  (T 0 + 2^17) >> 18 is 0 as well, and the noise is 0 either way.
- The gate-level runs of the sign-off were not made.
