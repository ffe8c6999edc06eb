Cell interleaving against the standard
======================================

The long interleaving of the specification (Cell interleaving, Interleaver
memory map), the model (``permutation`` and ``Interleaver.interleave`` in
``model/interleaver.py``) and the RTL (``interleave_permutation.sv`` and its
use in ``cell_interleaver.sv``) was compared with the typed text of clause
7.6 of Digital Radio Mondiale (DRM); System Specification, ETSI ES 201 980.
All three agree with the clause for the ten frame formats of the block, so
neither the RTL nor the model was changed. The specification now cites the
clause, and the caveat that the interleaving had not been checked against
the standard was removed from it and from the README.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - Clause 7.6
     - Specification
     - Model
     - RTL
   * - depth D = 5
     - D = 5
     - ``DEPTH = 5``
     - ``msc_offset`` counts 0 to 4 and returns to 0 with every cell
   * - y_n(i) = x_(n - Γ(i))(Π(i)), Γ(i) = i mod D
     - y_r(i) = x_(r - (i mod 5))(P(i))
     - source frame ``frame - offset`` for the cells with i mod 5 =
       ``offset``
     - ``source_slot`` = ``read_frame`` - ``msc_offset`` mod 6, and frame m
       is written in the slot after that of frame m - 1
   * - Π(0) = 0
     - P(0) = 0
     - ``value = 0``, ``result[0] = 0``
     - reset and ``restart`` clear ``value``, ``word`` and ``field``, and
       cell 0 is read before the first ``advance``
   * - t0 = 5
     - 5 p
     - ``5 * value``
     - ``{value[9:0], 2'd0} + value``, taken mod 4096 and then masked
   * - s = 2^ceil(log2 NMUX)
     - the same
     - ``1 << (cells - 1).bit_length()``
     - ``mask`` + 1: 1024 up to 1024 cells, 2048 up to 2048, else 4096
   * - q = s / 4 - 1
     - the same
     - ``size // 4 - 1``
     - ``mask[11:2]``
   * - repeat while the result is >= NMUX
     - first value of the sequence below NMUX
     - ``while value >= cells``
     - ``STEP`` is held until ``stepped < cells``
   * - cell Π(i) of the source frame
     - cell n in word base + n / 10, field n mod 10
     - array index
     - ``word`` = (p 3277) >> 15 and ``field`` = p - 10 ``word``,
       exact for every p below 4096; the writer packs cell n the same way
   * - SDC and FAC cells not interleaved
     - not interleaved
     - read in order by the assembler
     - read in order from their own buffers

The RTL's choice of s equals 2^ceil(log2 NMUX) for 513 <= NMUX <= 4095
(every value of the 12-bit ``cells`` input above 512), which was confirmed
for each value in that range by a short script that is not kept. The ten
NMUX values lie between 966 (B 0) and 2959 (A 3), so the RTL uses s = 1024
for B 0, 2048 for A 0, A 1, B 1, C 3 and D 3, and 4096 for A 2, A 3, B 2 and
B 3. None of the ten is a power of two. A format with NMUX of 512 or less
would get s = 1024 and a different permutation, but the block has none.

Model test
----------

``tests/model/test_interleaving_standard.py`` implements Π and Γ from the
clause without calling the model. It checks that the NMUX values are those
of the model's count table and that ``permutation`` is the clause's Π for
each of the ten formats, and checks both permutations for bijection. It
also fills cell j of frame m with m 4096 + j, so that ``interleave`` must
return cell Π(i) of frame r - (i mod 5) for every cell of frames 4 to 7,
which includes the reuse of the six slots.

.. code-block:: text

   $ python3 tests/model/run.py interleaving_standard
   4 passed, 0 failed
   $ python3 tests/model/run.py
   89 passed, 0 failed

pytest is not installed on this machine, so the file was run by the
project's own runner only. Its tests take no fixtures, so pytest would
collect them as written.

Each wrong input below was set by monkeypatching in a scratch script
outside the work tree. The committed files were never edited.

.. list-table::
   :header-rows: 1

   * - Wrong input
     - Result
   * - model's ``permutation`` with q = s / 4
     - 3 of 3 fail: A 0 first differs at i = 1 (512 for 511), not a
       bijection, and frame 4, cell 1 reads (3, 512) for (3, 511)
   * - model's ``interleave`` reading frame r - 4 + (i mod 5)
     - ``test_interleave_reads_standard_source`` fails at A 0, frame 4,
       cell 0: frame 0 for frame 4. The permutation tests pass
   * - the test's own t0 set to 3
     - 3 of 3 fail, the first at A 0, i = 2 (1018 for 499)

Permutation unit bench
----------------------

``tests/unit/permutation_run.sh`` writes the clause's Π(i) / 10 and Π(i) mod
10 for every cell of the ten formats (``tests/unit/permutation_vectors.py``,
17,806 lines) into the build folder (``PERMUTATION_BUILD``, by default
``build/unit/permutation``). It then builds ``permutation_tb`` with Verilator
and steps ``interleave_permutation`` through each frame, with random idle
cycles between requests. Before each whole frame it steps 40 cells and
restarts while a step is under way. It asserts ``restart`` with the last
cell, as ``cell_interleaver`` does, and checks that the generator is back at
cell 0. It also checks ``mux_frame_cells`` of the package against each
NMUX. The bench ran in about 6 s, most of it building.

.. code-block:: text

   $ tests/unit/permutation_run.sh
   10 configurations, 17806 cells, t0 = 5
   permutation_tb: 10 configurations, 17806 cells, 0 mismatches, longest step 17 cycles
   PASS

   $ PERMUTATION_BUILD=/tmp/work/perm_wrong tests/unit/permutation_run.sh --t0 3
   10 configurations, 17806 cells, t0 = 3
   MISMATCH NMUX 1259 i 2: word 101 field 8, expected 49 9
   ...
   permutation_tb: 10 configurations, 17806 cells, 18150 mismatches, longest step 17 cycles
   FAIL

The wrong run exited with status 1. A vector file with a line of five fields
ends the bench with ``unparsed line 1`` and status 1, and a missing file or
a missing ``+vectors=`` ends it with an error as well.

The longest step, 17 cycles from ``advance`` to ``ready``, is 15 passes of
``STEP`` in B 2 (NMUX = 2051, s = 4096), where 14 values in a row are
rejected. It was not compared with the reader's budget here. The front unit bench covers the interleaver's timing with the
assembler.

Front unit bench
----------------

The front unit bench compares ``cell_interleaver`` inside the front end with
the model, so it checks the frame offset, the slot arithmetic and the word
and field split of the RTL against ``Interleaver.interleave``. It was run
unchanged as ``FRONT_BUILD=/tmp/work/front tests/unit/front_run.sh`` and
ended with ``front: 10 passed, 0 failed`` in 91 s.

Not checked
-----------

The typed text of the clause was the reference, and the printed standard
was not consulted again. Sign-off was not run. The new bench is not called
by the Makefile or by CI.
