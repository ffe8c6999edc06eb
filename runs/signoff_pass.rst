Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
d3713f0 with an empty build folder. It synthesized, laid out and routed the
design, wrote the GDS and the views, ran ``signoff run
signoff/lagan_mod.toml --record`` and then the project's own checks. The
clone stood outside the project's folder tree, so the lock comparison found
no locked files beside it and printed N/A; run from the project folder it
passes. The figures it recorded are committed in ``runs/signoff.csv``
(written by ``signoff run --record``).

::

    PASS  slack        39 of 39 items passed, 294 s
    PASS  clocks       16 of 16 items passed, 513 s
    PASS  gatesim      14 of 14 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  lvs          13 of 13 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2239 s
    SIGNOFF PASS lagan_mod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SCAN PASS
    RESET PASS
    RESET PASS
    floorplan check: pass
    TRACE PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +1.457 ns
   * - hold slack, fast corner
     - +0.071 ns
   * - registers on port paths from the mean clock arrival
     - 0.192 ns (limit 0.5)
   * - ``clk`` insertion delay, slow corner (own report, extracted)
     - 1.616 to 1.930 ns, mean 1.753
   * - static IR drop, from the chip's TopMetal2 crossings
     - 0.040% on VDD, 0.048% on VSS
   * - power on the sustained workload, typical corner
     - 22.58 mW
   * - cells synthesized, placed
     - 48,811 and 58,118 (with clock tree, hold buffers, port buffers and
       fill)
   * - gate-level runs
     - all seven runs on the synthesized and the final netlist, from three
       random starts and from all ones
   * - coverage, mutants
     - 99.5% of lines, 99.0% of branches; 27 of 30 and 18 of 20 caught
   * - free places on clock leaves at ``ring_config``, ``config_sync``,
       ``clip_unit``
     - every one of the 413 leaves has one to four

The whole run took about 48 minutes on eight threads, of which the DRC deck
took 37.

Not judged by this run: the ECO revision, which does not exist yet; the
chip-level IR drop above the block's TopMetal2 crossings; and ``frozen``,
``rebuilt``, ``levels`` and ``faults``, which this configuration does not
use.
