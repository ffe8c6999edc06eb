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

Figures from the release run of commit 776af2a (``runs/release_1_1.rst``):
``make eco`` on that base's final database, whose pins are release 1.0's,
and ``signoff run signoff/lagan_mod_eco.toml`` on the result. The whole ECO,
synthesis of the patched copy included, took about 90 s. The first ECO of
1.1, on the base before its pins were frozen (``runs/base_1_1.rst``), added
297 instances and passed the same checks but ``record``.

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
     - 119, 0
   * - instances added (sign-off ``cells_added``)
     - 304
     - 315: 23 flip-flops, 64 multiplexers and 2 OR gates of the
       selection, 18 tie cells, 128 gates of the copied cones and 80
       buffers of ``repair_design`` (68 fanout, 4 slew and 4 capacitance
       repairs)
   * - instances moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - nets routed again
     - 853
     - 869
   * - detailed routing
     - 0 violations, 0 antenna faults
     - 0 violations, 0 antenna faults
   * - new flip-flops on clock leaves
     - 23, leaves of 8 loads at most
     - 23, leaves of 8 loads at most (1 to 7 loads before)
   * - setup slack, slow corner
     - +1.043 ns
     - +1.248 ns
   * - hold slack, fast corner
     - +0.051 ns
     - +0.082 ns
   * - power, sustained workload
     - 22.6 mW
     - 22.9 mW

Hold repair after the edits reported one endpoint short of its 0.1 ns
margin (RSZ-0064); base cells are held, so it could not buffer it. Sign-off
finds hold met everywhere, +0.082 ns at worst.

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
     - +5.460 ns
     - +4.116 ns (from ``floor_delay[11]``)
   * - selection into the noise registers, lane 1, slow corner setup
     - +3.737 ns
     - +2.150 ns (from ``floor_delay[11]``)
   * - worst setup through new cells
     -
     - +2.150 ns
   * - worst hold through new cells, fast corner
     -
     - +0.273 ns (``valid[4]`` to ``floor_delay[5]``)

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

The ECO's bench (eight runs, the floor run among them), mutants (27 of 30,
18 of 20 in control logic), gate-level runs, LVS, DRC and IR drop passed in
the same run, and ``make eco-equivalence`` (the project's equivalence
checker) found the final netlist equivalent to the patched RTL, on the
release's layout built in the project's folder (byte-identical to the
release run's) as on the first 1.1 ECO.
