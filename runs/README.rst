Runs
====

Each run that decided something has a record in this folder. Slack is the worst of all path groups in ns, setup
at the slow corner and hold at the fast corner, on the parasitics of the stage reached (extracted by sign-off
for a routed layout). Area is the standard-cell area in um2, macros left out.

=========================  =================  ==================  =====  ========  ====================  ============  =======
Run                        Stage reached      WNS (worst setup)   TNS    Hold      Overflow              DRC           Area
=========================  =================  ==================  =====  ========  ====================  ============  =======
``first_synthesis``        global placement   0 (+1.073)          0      not run   not run               not run       770,224
``clock_tree``             clock tree         0 (+1.156)          0      +0.100    not run               not run       864,159
``column_gap``             global route       0 (+1.288)          0      +0.101    1,288 tracks, then 0  0 (trial)     868,024
``first_gds``              GDS                0 (+1.439)          0      +0.074    0                     0             861,704
``first_signoff``          sign-off           0 (+1.439)          0      +0.074    0                     0             861,704
``signoff_pass``           sign-off           0 (+1.457)          0      +0.071    0                     0             866,389
``hold_cells``             sign-off timing    0 (+1.257)          0      +0.046    0                     not run       851,170
``base_closure``           sign-off           0 (+1.257)          0      +0.046    0                     0             851,170
``eco``                    sign-off           0 (+1.043)          0      +0.051    0 (incremental)       0             855,816
``release_1_0`` base       sign-off           0 (+1.257)          0      +0.046    0                     0             851,170
``release_1_0`` ECO        sign-off           0 (+1.043)          0      +0.051    0 (incremental)       0             855,816
``frame_structure_area``   global placement   not run             -      not run   not run               not run       771,414
``base_1_1``               sign-off           0 (+0.775)          0      +0.003    0                     0             866,998
``eco_1_1``                sign-off           0 (+0.775)          0      +0.003    0 (incremental)       0             871,592
``release_1_1`` base       sign-off           0 (+1.242)          0      +0.082    0                     0             864,228
``release_1_1`` ECO        sign-off           0 (+1.248)          0      +0.082    0 (incremental)       0             868,954
``spare_pool``             global placement   not run             -      not run   not run               not run       774,698
``base_1_2``               sign-off           0 (+1.389)          0      +0.101    0                     0             869,969
``metal_eco``              sign-off           0 (+1.389)          0      +0.102    0 (incremental)       0             869,969
``release_1_2`` base       sign-off           0 (+1.389)          0      +0.101    0                     0             869,969
``release_1_2`` ECO        sign-off           0 (+1.389)          0      +0.101    0 (incremental)       0             874,637
``release_1_2`` metal      sign-off           0 (+1.389)          0      +0.102    0 (incremental)       0             869,969
``release_1_2_1`` base     sign-off           0 (+1.389)          0      +0.101    0                     0             869,969
``release_1_2_1`` ECO      sign-off           0 (+1.389)          0      +0.101    0 (incremental)       0             874,637
``release_1_2_1`` metal    sign-off           0 (+1.389)          0      +0.102    0 (incremental)       0             869,969
``release_1_2_2`` ECO      sign-off           0 (+1.389)          0      +0.102    0 (incremental)       0             874,644
``release_1_3`` base       sign-off           0 (+1.528)          0      +0.102    2 tracks (global)     0             864,260
``release_1_3`` ECO        sign-off           0 (+1.529)          0      +0.101    0 (incremental)       0             868,205
``release_1_3`` metal      sign-off           0 (+1.528)          0      +0.102    0 (incremental)       0             864,260
``grade_98m`` first        routing (flow)     -0.055              -1.36  +0.106    2 tracks (global)     0             859,376
``release_1_5`` base       sign-off           0 (+1.358)          0      +0.102    2 tracks (global)     0             867,359
``release_1_5`` ECO        sign-off           0 (+1.358)          0      +0.101    0 (incremental)       0             871,257
``release_1_5`` metal      sign-off           0 (+1.358)          0      +0.102    0 (incremental)       0             867,359
``release_1_5`` grade      sign-off           0 (+0.134)          0      +0.102    2 tracks (global)     0             865,364
``grade_98m``              sign-off           0 (+0.134)          0      +0.103    3 tracks (global)     0             859,944
``release_1_4`` grade      sign-off           0 (+0.134)          0      +0.103    3 tracks (global)     0             859,944

``clock_gating``           sign-off           0 (+1.443)          0      +0.103    5 tracks, then 0      0             838,434
=========================  =================  ==================  =====  ========  ====================  ============  =======

``first_synthesis`` was made at ``TWIDDLE_WIDTH`` = 16 on ideal clocks, and its area is the netlist's after the
scan swap without the buffers of synthesis. ``clock_tree`` and ``column_gap`` ran on the outline before the gap
before column 5, ``column_gap`` with the layer adjustments of the first global route (1,288 tracks of overflow)
and then without them (none). The DRC count of ``column_gap`` is the router's in a trial route, and that of ``first_gds`` is sign-off's
(the kit's deck and the router's checker).

``hold_cells`` is the base with hold repair free to use the delay cells, timed by sign-off's ``slack`` check alone,
and ``base_closure`` its whole sign-off (commit 221883a). ``eco`` is the ECO revision on that base's final
database, signed off at commit acc49c8 with everything passing but ``record``, which had no row for it yet; its
area counts the 304 cells that the change added. ``runs/bench_time.rst`` records the testbench's run times and
``runs/eco_bench.rst`` the ECO revision's own bench run. ``release_1_0`` is the release run of commit 1436e1c,
one ``make signoff`` that signed both revisions off together and recorded ``runs/signoff.csv``.

``frame_structure_area`` is release 1.1's assembler synthesized alone and then the whole design placed, with the
utilization of the floorplan check; its area is the placed netlist's cells. ``base_1_1`` and ``eco_1_1`` are the first
sign-off of release 1.1 (working tree of 43e8758, RTL of 079d414), which passed all but ``record`` but had moved
the pins; ``release_1_1`` is the release run of commit 776af2a, with release 1.0's pins and 30% of the load limit
held back in repair (``runs/base_1_1.rst``).
``runs/trace_baseline.rst`` records the new trace baseline and ``runs/bench_time.rst`` the bench's times in both
releases.

``spare_pool`` is release 1.2's spare pool at global placement, its area the placed netlist's cells and the
spares as the floorplan check counts them. ``base_1_2`` records the hold repair after routing and the base's
closure with the pool, ``metal_eco`` the metal-only revision's rewiring of spares, and ``release_1_2`` the release
run of commit 3889f0a, in which the three revisions were signed off together; the base's and the metal-only
revision's areas are equal because the change placed no cell. ``runs/cell_interleaving.rst`` compares the
interleaving with the standard and ran no layout.

``runs/timing_views.rst`` records the correction of the slow and fast hand-off views (release 1.2.1): their
parasitics, the order of their clock-to-output arcs and the output-port arrivals on them against sign-off's. It
changed no layout. ``release_1_2_1`` is the plain ``make signoff`` of commit ca07c82, whose layouts are byte-identical
to release 1.2's and whose ``record`` check found release 1.2's figures again.
``release_1_2_2`` ECO is the record run of the clamp revision with its ring register in the ``ring_clk`` scan chain
(``signoff run --record`` of commit 845d731); the base and metal-only layouts of release 1.2.2 are release 1.2.1's. A
plain ``make signoff`` of b012979, which holds that record, passed on all three revisions with ``record`` compared, and
``signoff run --release`` then passed on each (``runs/release_1_2_2.rst``).

``release_1_3`` is the power release: its record runs on the layouts of 5b865e6 (``signoff run --record --only``
with every check that gives a recorded figure), the plain ``make signoff`` of 45f941e and ``signoff run --release``
of each revision on that build (``runs/release_1_3.rst``).

``runs/power_recovery.rst`` breaks the power of release 1.2.1's release run down by class, unit and register bank,
from sign-off's own per-instance power of the three revisions, and counts the SRAM accesses of the workload run on
the RTL (commit 4223ce0). It changed no design and ran no layout.

``runs/trace_runs.rst`` compares the port traces of every bench run of the three revisions with those of release
1.2.1's sources, cycle by cycle (``make trace-runs``, ``make eco-trace-runs``, ``make metal-trace-runs``). It ran no
layout.

``clock_gating`` is commit 1f80622, whose synthesis gates the enables behind the core's reset synchronizer,
through a whole sign-off that failed ``record`` alone (power 16.8 mW against 23.0 mW). Its overflow is the
global route's, which detailed routing cleared.

The run record Bench instructions per cycle counts the instructions per simulated ``clk`` cycle of the bench's framing
run under callgrind at release 1.2.2 (b012979) and at the power release's two RTL changes, a897a08 and 9b2752b, in
the clamp and base revisions (``make bench-instructions``). Together the changes add 1.4% per cycle. It ran no layout.

``grade_98m`` is the 98.304 MHz speed grade: ``first`` is its first layout, the base's flow with only the period and
uncertainty changed, timed by the flow on sign-off's kind of parasitics, and the other row its whole sign-off with the
capture skew and the reset tree (working tree of 0edf5dc, which failed ``record`` alone, having no row yet). Its area
is the routed layout's standard cells less the macros. ``release_1_4`` is the plain ``make signoff`` of commit 1944bda, which signed the three 85 MHz revisions off with
release 1.3's layouts and figures, byte for byte, and the grade with the figures of its record run.
``release_1_5`` is the ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of 04dcd2b: new layouts
of the base and the grade with the strobe cut and the iteration status mended, and the clamp and metal-only
revisions made on the new base. ``runs/grade_bench.rst`` runs the sustained workload at the
grade's period with mode D strobes at the product's spacing; it ran no layout.

``runs/signoff.csv`` holds the figures of the last whole sign-off run, written by ``signoff run --record``; the
sign-off's ``record`` check compares later runs with it.
