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
before the timing model is written from it. The extraction also takes the
cuts' resistance from the technology LEF (20 ohm for Via1 to Via4), as
sign-off does, where the platform's ``setRC.tcl``, which the script sources,
gives them a tenth of it (the same cause as in ``runs/base_1_2.rst``, Hold
after detailed routing). Each corner's view is still written in a session of
its own, with one corner's libraries loaded.

Where the figures come from
---------------------------

Before: the views that ``make signoff`` of a clean checkout of d550e77 built
(``runs/release_1_2.rst``, Built again). Rules only: the views written with
the flow's rules and the corner scale but the cuts as ``setRC.tcl`` leaves
them (commit 8d21041). After: the views of the corrected script. All three
were written from the same final database (the base's final DEF, SHA-256
beginning 01aeb4992c4ae8db, in every build). Arrivals: ``make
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

The cut resistances change no capacitance. One net shows the effect: the
inverter that drives ``iq_valid`` and three other loads sees 0.26 pF on
sign-off's fast parasitics and 0.85 pF on the old fast view's. The port's
latest arrival at the fast corner is 1.696 ns on sign-off's parasitics,
2.926 ns on the old fast view's, 1.606 ns with the rules only and 1.697 ns
after; at the slow corner 4.355, 8.164, 4.257 and 4.359 ns.

Arrivals at the output ports
----------------------------

View minus sign-off, over the 44 output ports, latest (setup) and earliest
(hold) arrival, in ns:

.. list-table::
   :header-rows: 1

   * - Corner, arrival
     - Before
     - Rules only
     - After
   * - slow, latest
     - +0.469 to +5.856
     - -0.141 to -0.017
     - -0.004 to +0.063
   * - slow, earliest
     - +0.395 to +4.620
     - -0.123 to -0.016
     - -0.002 to +0.049
   * - typical, latest
     - -0.151 to -0.022
     - the same
     - -0.002 to +0.035
   * - typical, earliest
     - -0.135 to -0.020
     - the same
     - -0.001 to +0.027
   * - fast, latest
     - +0.127 to +1.914
     - -0.151 to -0.025
     - -0.002 to +0.019
   * - fast, earliest
     - +0.105 to +1.496
     - -0.139 to -0.022
     - -0.001 to +0.015

After both changes every output port's arrival on the views' parasitics
lies within 0.004 ns before and 0.063 ns after sign-off's; the largest
difference is on ``scan_out[2]``, the smallest on ``scan_out[0]``. The rest
is between the layout tool's extraction, which writes the views, and
sign-off's, which reads small nets a little lighter (``runs/base_1_2.rst``).
A later arrival is on the safe side for setup into the chip; for hold at
the fast corner the views may put an output up to 15 ps later than
sign-off's parasitics do, so a chip should keep 15 ps in hand on the
block's outputs (integration notes, Timing views).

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
pins, 88 tables, fast/typical 0.62 to 0.67, slow/typical 1.60 to 1.69 (0.61
to 0.65 and 1.63 to 1.71 with the rules only). On the views that ``make
signoff`` of 62ff97f (release 1.0) built it printed ``VIEWS FAIL`` in both
revisions, and on those of d550e77's metal-only revision too. On an
empty fast view it stops with exit 2. ``scripts/compare_arrivals.py`` stopped
with exit 2 on its first reports, which held no arrival.

The order check does not show that a view's delays are right, only that the
corners are not mixed; ``make views-arrivals`` gives the agreement with
sign-off's parasitics, for the base revision, as a report.

Releases 1.0, 1.1 and 1.2 made their slow and fast views this way, in both
or all three revisions; their typical views and every other view are not
affected, and no layout or sign-off figure depends on the views.
