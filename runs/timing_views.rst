Timing views by corner
======================

The hand-off Liberty and SPEF views at the slow and fast corners were made,
up to release 1.2, from the kit's 'magic' extraction rule sets (largest for
slow, smallest for fast), while the typical view, the flow's own timing and
sign-off take the flow's extraction rules (``rcx_patterns.rules``). On this
layout the two sets differ far more than a corner spread: the fast view's
clock-to-output came out later than the typical view's. A chip's hold check
against such a fast view sees a late output and misses real hold faults at
the top. From release 1.2.1 every corner's view takes the flow's rules, and
the slow and fast views scale the capacitance as sign-off's parasitics of
those corners do (``*C_UNIT`` 1.12 and 0.88 in sign-off's SPEF headers);
``flow/timing_views.tcl`` writes the scale into the view's SPEF header
before the timing model is written from it. Each corner's view is still
written in a session of its own, with one corner's libraries loaded.

Where the figures come from
---------------------------

Before: the views that ``make signoff`` of a clean checkout of d550e77 built
(``runs/release_1_2.rst``, Built again). After: the views written by the
corrected script on the same final database (the base's final DEF, SHA-256
beginning 01aeb4992c4ae8db, in both builds). Arrivals: ``make
views-arrivals``, which times every output port on sign-off's layout and
libraries of each corner, once with sign-off's parasitics of that corner
and once with the view's SPEF, on that run's sign-off folder.

Capacitance of the base layout
------------------------------

Sum of every net's total capacitance in the SPEF, 58,400 nets:

.. list-table::
   :header-rows: 1

   * - Corner
     - View before
     - View after
     - Sign-off's parasitics
   * - slow
     - 1,284.2 pF
     - 492.3 pF
     - 477.2 pF
   * - typical
     - 439.5 pF
     - 439.5 pF
     - 426.1 pF
   * - fast
     - 1,021.9 pF
     - 386.8 pF
     - 374.9 pF

One net shows the effect: the inverter that drives ``iq_valid`` and three
other loads sees 0.26 pF on sign-off's fast parasitics and 0.85 pF on the
fast view's, and the port's latest arrival at the fast corner is 1.70 ns on
sign-off's parasitics, 2.93 ns on the old fast view's and 1.61 ns on the
new one's.

Arrivals at the output ports
----------------------------

View minus sign-off, over the 44 output ports, latest (setup) and earliest
(hold) arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before, latest
     - Before, earliest
     - After, latest
     - After, earliest
   * - slow
     - +0.469 to +5.856 ns
     - +0.395 to +4.620 ns
     - -0.141 to -0.017 ns
     - -0.123 to -0.016 ns
   * - typical
     - -0.151 to -0.022 ns
     - -0.135 to -0.020 ns
     - the same
     - the same
   * - fast
     - +0.127 to +1.914 ns
     - +0.105 to +1.496 ns
     - -0.151 to -0.025 ns
     - -0.139 to -0.022 ns

After the change the views' parasitics give every output port an arrival
0.016 to 0.151 ns earlier than sign-off's at every corner; the largest
differences are on ``scan_out[5]`` to ``scan_out[7]``, whose nets are the
longest, and the smallest on ``ring_out``. The rules are the same: the
remaining difference is between the layout tool's extraction, which writes
the views, and sign-off's. For hold at the top the earlier arrival is on
the safe side; for setup a chip should keep 0.15 ns in hand on the block's
output ports (integration notes, Timing views).

Order of the Liberty views
--------------------------

``scripts/check_views.py`` (``make views-check``, run by ``make signoff``
for each revision) takes, for every output pin, the shortest entry of each
clock-to-output table and asks that it be shorter at the fast corner than at
the typical one, and there than at the slow one. On the views built by the
plain ``make signoff`` of d550e77 it printed ``VIEWS FAIL``, with seven
tables on six pins out of order (``iq_valid``, ``scan_out[5]`` to
``scan_out[7]``; ``iq_valid`` rising: fast 2.667, typical 2.335, slow
7.499 ns), fast/typical ratios of 0.79 to 1.18 and slow/typical ratios of
2.09 to 3.38. On the corrected views it printed ``VIEWS PASS``: 44 output
pins, 88 tables, fast/typical 0.61 to 0.65, slow/typical 1.63 to 1.71. On an
empty fast view it stops with exit 2. ``scripts/compare_arrivals.py`` stopped
with exit 2 on its first reports, which held no arrival.

The order check does not show that a view's delays are right, only that the
corners are not mixed; ``make views-arrivals`` gives the agreement with
sign-off's parasitics, for the base revision, as a report.

Releases 1.0, 1.1 and 1.2 made their slow and fast views this way, in both
or all three revisions; their typical views and every other view are not
affected, and no layout or sign-off figure depends on the views.
