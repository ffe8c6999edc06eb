Checks of the DRM30 frame structure
===================================

Release 1.1 types the standard's figures (Digital Radio Mondiale (DRM);
System Specification, ETSI ES 201 980, clauses 8.4 and 8.5) into the model
(``model/tables.py``, ``model/mapping.py``) and, separately, into the RTL
(``carrier_map.sv``, ``pilot_table.sv``). Each check below was seen to fail
once on a wrong entry made in a scratch copy, and to pass on the committed
files.

Model tests
-----------

``python3 tests/model/run.py`` (85 tests, all passing at the release).

.. list-table::
   :header-rows: 1

   * - Wrong entry
     - Failing test and its message
   * - B time reference (14, 304) moved to (13, 304)
     - ``test_counts``: B 0 gives (91, 131, 65, 2902, 967, 1) against (91,
       130, 65, 2900, 966, 2); the specification's and the package's count
       checks fail with it
   * - W of mode D, n = 2, m = 0: 73 to 74
     - ``test_gain_reference_phases``: ``(3, 2, -3)``
   * - mode D's odd-symbol carriers (7, 21) to (7, 28)
     - ``test_mode_d_odd_symbols``: ``(3, 1, 21)``
   * - cosine table entry 163: 2213 to 2212
     - ``test_pilot_levels_differ_from_outer_levels``: ``{4424}``, and
       ``test_cosine_table``: ``(163, 2212)``
   * - FAC position of mode A, symbol 13: carrier 38 to 34 (a gain
       reference)
     - ``test_fac_positions``: ``(0, 0, 13, 34)``
   * - FAC position of mode A, symbol 13: carrier 38 to 39 (a data cell)
     - ``test_fac_table_matches_specification``: ``A``; the property test
       alone passes, so the comparison with the specification's table is
       what holds the positions
   * - Z of mode A, n = 2, m = 1: 116 to 117
     - ``test_gain_reference_phases``: ``(0, 7, 110)``
   * - boosted carrier of A 1: 110 to 106
     - ``test_boosted_carriers``: ``(0, 1)``
   * - 64-QAM dummy indexes swapped
     - ``test_dummy_cells``; the stored cases are reported stale as well
   * - a coder with the standard's counts fed to the test of release 1.0's
       counts
     - ``test_coder_with_release_1_0_counts``
   * - RTL cosine table entry 100 changed
     - ``test_rtl_cosine_table``

The hand-worked gain phases include mode D, symbol 2, around the unused
carrier 0 (k = -3 with p = -2, k = 3 with p = 0 and phase 660), and a
negative p in modes A, B and C.

Tone mask
---------

The tone mask keeps its rule that a cell whose component equals an outer
constellation level (4424, 3886, 2896 and their negatives) is an outer data
cell. ``test_pilot_levels_differ_from_outer_levels`` establishes it again
with the RTL's rounding of the pilot components, over every mode,
occupancy, symbol and carrier and over all 1,024 phases at both powers: the
nearest components are +-4426, +-3890 and +-2902. The mask therefore needed
no other way to identify pilots, and no change.

Front unit bench
----------------

``make front-bench`` runs the interleaver, assembler and symbol store
against the model over two super frames of every mode and occupancy and
fails unless it reached every target. Each scratch copy below changed the
RTL only.

.. list-table::
   :header-rows: 1

   * - Wrong entry
     - Result
   * - W of mode D at symbol 13: 0 to 1
     - ``front: 0 passed, 10 failed``; the first mismatch at mode D, k =
       -43, seen (-752, -8158) for (0, -8192); ``reach zw 73/74``
   * - FAC position of mode A, symbol 2: carrier 86 to 82
     - ``front: 3 passed, 7 failed``; k = 82 seen as FAC, k = 86 as MSC;
       ``reach fac 256/260``
   * - configuration B 0 left out of the ``modes`` case (RTL unchanged)
     - ``front: 9 passed, 1 failed``; ``reach boosted 36/40, missing B 0
       k=1, B 0 k=3, B 0 k=89, B 0 k=91``

The model's tables were also compared entry by entry with the standard's
typed figures by a script that is not kept: 34 tables, 434 entries, no
difference.
