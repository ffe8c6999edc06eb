Closure of the base revision
============================

The base revision was closed under the outline frozen at RTL freeze, which
the locked limits now hold as a goal (``die_area_um2`` at most 4,186,000
um2). The project's copy of the lock was taken again and ``signoff lock``
passes.

Changes since the signed-off run of d3713f0
-------------------------------------------

- Hold repair uses the kit's delay cells (``runs/hold_cells.rst``): 543 hold
  cells in place of 1,813. This is the only change to the layout flow's
  settings, and the synthesized netlist is unchanged.
- The sign-off settings that both revisions share moved to
  ``signoff/lagan_mod.common.toml``.
- The testbench stays as it was: none of the ways tried to shorten it kept
  every check at less cost (``runs/bench_time.rst``). Its runs take 29 s of
  CPU of the 40 s allowed.

A whole ``signoff run signoff/lagan_mod.toml`` on a clean clone of 221883a
gave SIGNOFF PASS (29 passed, with ``die_area_um2`` among the goals; lock,
frozen, rebuilt, levels and faults not applicable, lock because that clone
stood outside the project's folder tree): setup +1.257 ns at the slow
corner, hold +0.046 ns at the fast corner, power 22.5 mW, cell area 851,170
um2. The release run of commit 1436e1c, ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout, repeated it with the same figures and recorded them
(``runs/release_1_0.rst``).

Routing room in the clip unit's region
--------------------------------------

The clip unit spreads over columns 3 to 5. ``make region-usage`` takes the
36 um tiles in which the clip unit holds over half of the placed cell area,
leaves out tiles that reach into a macro, and sums the routed wire of each
layer along its preferred direction against every track across the tile.
The layout tool does not write its global router's grid, so the figures are
those of the detailed routes, on the base's final database of 221883a:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity (um of track)
     - Used (um)
     - Mean
     - 90th percentile tile
     - Fullest tile
   * - Metal2
     - 380,700
     - 66,120
     - 17.4%
     - 23.3%
     - 43.9%
   * - Metal3
     - 435,086
     - 96,331
     - 22.1%
     - 30.8%
     - 48.8%
   * - Metal4
     - 380,700
     - 45,019
     - 11.8%
     - 22.5%
     - 88.3%
   * - Metal5
     - 435,086
     - 51,540
     - 11.8%
     - 33.6%
     - 66.4%

Over the whole block, the global route of the same run ends with no
overflow at usages of 14.3% (Metal2), 18.9% (Metal3), 19.1% (Metal4) and
11.4% (Metal5) of its resources, with no capacity held back on any layer
(``GRT_LAYER_ADJUSTMENTS`` 0). The clip unit's tiles have room on every
layer, so the floorplan was left as it is. After the ECO the same tiles
(136 of them, as the clip unit's share of some tiles changed) read 17.7%,
22.9%, 12.5% and 12.9%.

Start database of the ECO
-------------------------

The ECO starts from ``build/lagan_mod/final/lagan_mod.odb`` (with its DEF and
netlist) as ``make final`` builds it from a clean checkout of 221883a or of
any later commit, since no input of synthesis or layout has changed since.
``THREADS`` is 8 in the Makefile, and every layout stage runs with that
thread count. Two builds from the same sources, one from the stored early
stages of d3713f0 and one from a clean clone, gave byte-identical files at
every stage; the final DEF's SHA-256 begins 35902c783e79. From here on the
base's RTL, constraints, flow scripts and settings change only for a reason
from a report, a review or a failing test, and each such change needs the
base signed off again.
