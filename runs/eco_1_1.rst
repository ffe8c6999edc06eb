ECO revision of release 1.1
===========================

The minimum-envelope clamp (``runs/eco.rst``) was applied again, on the
final database of release 1.1's base. ``eco/rtl.patch``, ``eco/tb.patch``
and ``eco/unit.patch`` were brought onto the 1.1 sources: the changed lines
are release 1.0's, only the hunk positions in ``symbol_assembler.sv``
moved, and all three apply without offsets. The floor run's case
(``tests/cases_eco/floor``) was generated again from the model.

The ECO scripts ran unchanged but for one change with its reason:
``scripts/eco_patch.py`` proves each reused base net with the project's
equivalence checker through ``tools/prove_cone.sh`` instead of calling the
open ABC checker itself, so that no tool command stands outside
``tools/``. On release 1.0's netlists the script then wrote the same edits,
chains and report as before (124 nets proved, one refused), and a status
other than equal or different now stops it. ``flow/eco.tcl`` and the
settings are release 1.0's.

Result
------

Figures from ``make eco`` on the base of commit 079d414 and ``signoff run
signoff/lagan_mod_eco.toml`` on that layout, in the same ``make signoff`` as
``runs/base_1_1.rst``. The whole ECO, synthesis of the patched copy
included, took 86 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - synthesized cells of the patched RTL
     - 49,069
     - 50,340
   * - base nets reused, proved equal and refused
     - 124, 1
     - 119, 2
   * - instances added (sign-off ``cells_added``)
     - 304
     - 297: 23 flip-flops, 64 multiplexers and 2 OR gates of the
       selection, 18 tie cells, 128 gates of the copied cones and 62
       buffers of ``repair_design`` (52 fanout, 4 slew and 3 capacitance
       repairs)
   * - instances moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - 853
     - 888
   * - detailed routing
     - 0 violations, 0 antenna faults
     - 0 violations, 0 antenna faults
   * - new flip-flops on clock leaves
     - 23, leaves of 8 loads at most
     - 23, leaves of 8 loads at most (1 to 7 loads before)
   * - setup slack, slow corner
     - +1.043 ns
     - +0.775 ns (the base's SRAM read)
   * - hold slack, fast corner
     - +0.051 ns
     - +0.003 ns (the base's path into output buffer A)
   * - power, sustained workload
     - 22.6 mW
     - 22.9 mW

Hold repair after the edits reported two endpoints short of its 0.1 ns
margin (RSZ-0064). Base cells are held, so it could not buffer them. They
are the base's thin paths into the output buffers, which sign-off passes at
+2.5 ps (``hold_slack_func_fast_1p32V_m40C_ns`` 0.002545).

Touched paths
-------------

``make eco-paths`` times the clip unit's selection and every path through
the new cells on sign-off's parasitics of both revisions.

.. list-table::
   :header-rows: 1

   * - Path
     - Base
     - ECO
   * - selection into the noise registers, lane 0, slow corner setup
     - +5.516 ns
     - +4.349 ns (from ``floor_delay[11]``)
   * - selection into the noise registers, lane 1, slow corner setup
     - +3.753 ns
     - +3.164 ns (from ``floor_delay[11]``)
   * - worst setup through new cells
     -
     - +3.164 ns
   * - worst hold through new cells, fast corner
     -
     - +0.269 ns (``valid[4]`` to ``floor_delay[5]``)

The selection keeps more than the 1.0 ns that the ECO provision asks of it
in both revisions.

Equivalence and frozen
----------------------

Sign-off's ``equiv`` proves the ECO's final netlist equal to the patched
RTL's synthesis (6 of 6 items), and ``frozen`` keeps ports, pins, outline,
clock tree and placement of release 1.1's base, with the 23 new flops
listed under ``except`` (8 of 8 items). ``scripts/eco_frozen.py``::

    Metal1: 6059 supply shapes in the base, 6059 in the ECO
    Metal5: 13100 supply shapes in the base, 13100 in the ECO
    SRAMs: 9 in the base, 9 in the ECO
    ECO FROZEN PASS

The ECO's bench (12 runs, the floor run among them), mutants (26 of 30,
18 of 20 in control logic), gate-level runs, LVS, DRC and IR drop passed in
the same run; ``record`` failed against release 1.0's figures, as in
the base.
