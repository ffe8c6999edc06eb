Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second set of
cases, found by reading the plan and the requirements, was taken into the
specification before the affected units were built. The table keeps each
finding with its fix and the test or run that covers it. Run names are those
of the testbench (``+test=NAME``) and of the flow.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A strobe during the copy of the last result sends a half-copied
       symbol, and a strobe before the first copy finds no result.
     - high
     - An iteration starts only if it and the final copy end before the
       nominal period. A strobe during a clip or copy pass delays the start
       until the pass ends, and a strobe before the first result sends a
       zero symbol. Both are counted.
     - ``abnormal``, ``cuts``
   * - L2
     - After a reset or a format change the interleaver reads frames never
       written, whose contents are unknown after power-up.
     - high
     - Six slots with a valid bit and a format tag, cleared by a core reset.
       An empty source gives a defined index.
     - ``superframe``, gate-level runs from random starts
   * - L3
     - One global take-effect point breaks the symbols in flight.
     - high
     - Frames, symbol slots and output buffers carry their own
       configuration.
     - ``superframe``
   * - L4
     - After ``rst_n`` alone a frame that starts at once runs on reset
       values.
     - high
     - ``cell_ready`` stays low until the first set has crossed.
     - ``reset``, ``modes``
   * - L5
     - The ECO's flops must join clock leaves that are already full.
     - medium
     - Leaves near ``ring_config``, ``config_sync`` and ``clip_unit`` carry
       at most seven sinks.
     - ``make clock-report``: every leaf at those units has one to four
       free places
   * - B1
     - The macros leave too little length for the pin column, gaps and
       halos, and halos counted as usable area understate utilization.
     - high
     - Utilization over the area cells can use, outline about 3.84 x
       1.10 mm, output buffers may turn back to back.
     - floorplan check and early sign-off in CI; an 80 um gap before
       column 5 was added after the first global route overflowed there
   * - B2
     - A clock trunk fed from the west end gives 1.7 ns between the coder and
       converter registers.
     - high
     - Trunk to the middle of the strip and a balanced spine. As built,
       the tree builder's own tree from the west port runs about 1.1 mm
       east before branching and gave earlier and tighter arrivals than a
       trunk fixed to column 3, so it was kept.
     - sign-off port-register skew: 0.141 ns against 0.5 ns
   * - B3
     - Selecting g/8 for the floor widens the multipliers beyond the ECO's
       size.
     - high
     - Unit phasor u with abs(u) at most 1, output T u, floor (T/8) u as a
       wired shift, region decision one stage early.
     - model clip sweep, clip unit test, ECO instance count (later pass)
   * - B4
     - The two-sample clip unit does not fit the column 4 channel.
     - medium
     - Clip unit in column 5, register stages at column boundaries.
     - first synthesis by module, placement density
   * - B5
     - ``TWIDDLE_WIDTH`` moves the size by about 2% only.
     - medium
     - Cell count by module at the first synthesis, parameter set to come
       nearest, planned size corrected if still off.
     - first synthesis record
   * - O1
     - A stall that holds every enable deadlocks, and one that holds the
       reads briefly makes them meet the writes at another offset.
     - high
     - The stall holds the reads only, and lasts until the pipeline is
       empty.
     - engine unit test (hazards at offsets 1 to 8 in every transform),
       bank-conflict assertion in every run
   * - O2
     - Multiplex frames do not line up with transmission frames.
     - medium
     - The interleaver works on multiplex frames of NMUX cells, the assembler
       fills the super frame's MSC positions as one stream with dummy cells
       at the end, and the coder is held back by ``cell_ready``.
     - ``superframe``
   * - O3
     - Exponents 512 and 1536 fold to a 513th table entry that the macro
       lacks.
     - medium
     - Index 512 is a constant.
     - engine unit test (all 2,048 folded twiddles), every transform of
       every run
   * - lesser
     - Reset synchronizers in test mode, tone mask classes, strobe spacing of
       short runs, OR of gate enables on shared macros, hold buffers at the
       SRAM inputs.
     - low
     - As the plan states.
     - scan shift script, mask unit test, short runs, gate-level runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Empty interleaver sources all read index 0, so about 158 carriers of
       a mode A symbol add in phase after a reset.
     - high
     - An empty source gives a pseudo-random index from a 15-bit register
       stepped per cell, in the RTL and the model.
     - ``superframe``
   * - R2
     - A format change marks every slot empty, so cells of frames still being
       sent are lost, and a change inside a super frame leaves SDC cells
       without positions.
     - high
     - Formats change only at a super frame start, slots are not cleared on a
       change, and a slot counts as empty when its format differs.
     - ``superframe``
   * - R3
     - New reserved tones are used with the old mode for up to a super
       frame and radiate outside the channel.
     - high
     - A set that changes the format applies whole with the super frame
       that starts under it.
     - ``superframe``
   * - R4
     - A set written while the core is held in reset is lost.
     - medium
     - While the core is in reset the ring accepts every update and keeps the
       request closed, and sends the set written last after the release.
     - ``reset``, ``modes``
   * - R5
     - A strobe while the previous symbol is still leaving is undefined.
     - medium
     - From the strobe's own cycle the symbol offers no new sample. The
       offered sample completes, the rest is dropped whether or not a new
       symbol starts, and the event is counted (release 1.5, R22).
     - ``abnormal``, ``cuts``
   * - R6
     - A ring reset during the transfer loads a mixed set into the core.
     - medium
     - The core makes a captured set active only if the synchronized request
       is still present four cycles later, and the ring reset clears the
       request.
     - ``reset``, ``modes``

Release 1.1
-----------

The change to the standard's frame structure (carrier map, pilot values,
counts and dummy cells) was reviewed in the same way by one reviewer who had
the requirements, the plan, the standard's figures and the released design.
Ids count within this section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A gain reference p counted at placed pilots is one step off after an
       unused position: mode D, symbol 2, k = 3 gets p = -1 and phase 629
       instead of p = 0 and 660, and every later gain reference of that
       symbol follows.
     - high
     - p is the pattern position (k - k0 - n x) / (x y) at every position,
       found by exact division in the carrier map.
     - ``test_gain_references_around_dc_in_mode_d``,
       ``test_gain_reference_phases``; ``make front-bench`` (every Z and W
       entry of mode D)
   * - R2
     - A coder with release 1.0's counts (147 SDC cells in mode D against
       152) sends a FAC cell where SDC is expected; every super frame is
       dropped and no symbol leaves.
     - high
     - The coder changes with release 1.1. The interface description gives
       the counts at the port and the integration notes say so.
     - ``test_counts``, ``test_port_counts_match_interface``,
       ``test_coder_with_release_1_0_counts``
   * - R3
     - A separate phase pipeline beside the assembler's carrier sequence
       costs about 75 scan flops, most of the area margin, and must stall
       with it.
     - high
     - The phase (one multiplier used twice), the reads of one quarter-wave
       table and the sums run in the assembler's own states, within the
       time a data cell waits for its cell.
     - synthesis of the assembler alone (``runs/frame_structure_area.rst``)
   * - R4
     - The ECO revision's floorplan check reads the base's floorplan, so the
       margin for the new logic is 13,400 um2 less the growth of the base's
       cells in repair, not the ECO's cells.
     - low
     - The budget is taken from release 1.0's measured figures.
     - ``make floorplan-check`` on both revisions in the release run
   * - R5
     - With the same runs and time budget the top-level bench stops by
       symbol 4 in mode B and 3 in mode C, so part of the new tables, the
       second dummy cell and the 16-QAM dummy cells are never simulated at
       the top.
     - low
     - The front unit bench (interleaver, assembler and symbol store against
       the model over two super frames of every mode and occupancy) is a
       gate in make and CI and prints what it reached.
     - ``make front-bench``


Release 1.2
-----------

The plan for the spare pool and the metal-only revision was reviewed by one
reviewer who had the requirements, the plan, the standard's figures and the
design at release 1.1. All four findings were serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - A metal-only revision started from the clamp revision would be
       compared with a layout whose base layers are never made (the clamp
       placed 315 new cells), so a layer comparison would report metal only
       for masks that do not exist, and the mute would ship only with the
       clamp.
     - serious
     - ``lagan_mod_metal`` starts from the base's final database and patches
       the base RTL; its GDS is compared with the base's.
     - ``[frozen]`` with ``base_layers`` against the base's final DEF in
       sign-off; ``make layer-compare`` in the release run
   * - R7
     - Spares written after placement are not in the floorplan DEF, so the
       floorplan check would not count them, and 15 clusters would take
       utilization past 53% unseen.
     - serious
     - The floorplan check counts ``spare_*`` by name; the pool is 12
       clusters (3,233 um2, 52.96%).
     - ``make floorplan-check`` on the base's pool, seen failing on a pool
       too large for the band (``runs/spare_pool.rst``)
   * - R8
     - The scan stitcher destroys every buffer and tie cell without a load,
       ignoring ``dont_touch``, so a pool written before it loses its
       repeaters and ties, and one written after it leaves the spare flops
       out of the chains.
     - serious
     - The pool is written between global placement and stitching, the
       stitcher's sweep skips ``spare_*``, and the spare map's count on the
       final DEF is checked against the pool stage's list.
     - ``make spare-map`` on the base and the metal-only revision; scan
       shift through every chain of both; sign-off ``electrical`` on the
       metal-only revision
   * - R9
     - A ninth bench run for the mute would add 0.2 to 0.5 million cycles
       to a bench that already measured 35.8 to 40.3 s of CPU against 40 s.
     - serious
     - The mute is set and cleared inside the second pass of the ``reset``
       run, in the gaps between strobes, with no new run.
     - the metal-only revision's ``bench``, with per-run times
       (``runs/bench_time.rst``)

Release 1.3
-----------

The plan for the power recovery was reviewed by one reviewer who had the
requirements, the plan and the design at release 1.2.1 with the outputs of a
clean rebuild. Three findings were serious and four medium. R11 was fixed
first, in release 1.2.2, and the rest in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R10
     - Leaves sized from slew and load alone would take eight sinks (760 of
       975 leaves carry seven in 1.2.1, and clock slew is 55.5 ps of 150),
       so the clamp ECO, which hangs its flops on the eighth place of a
       frozen tree, would find no leaf. A gate cloned by region would also
       hide the clip lanes' leaves from the ECO's search.
     - serious
     - Every leaf of every tree keeps at most seven sinks; the ECO's leaf
       search treats the clones of one gate as one root.
     - leaf sink counts in the clock report (1 to 7 on every leaf of 1.3);
       the clamp ECO's 23 flops placed on the 1.3 base, 220 instances; no
       gate was cloned (``runs/power_recovery.rst``)
   * - R11
     - The clamp ECO chose a new flop's chain by the name of its clock root
       net, so the ring register behind an inferred gate on ``ring_clk``
       went into chain 1 on ``clk``, with no hold timed across the clocks in
       shift and ``ring_clk`` about 0.4 ns early at the fast corner.
     - serious
     - The ECO finds the clock port through gates, buffers and inverters;
       every chain of every revision is checked for one clock; release
       1.2.2 ships the fix.
     - ``make chain-clocks`` on every revision in ``make signoff`` and on
       the stitched placement in CI, seen failing on the clamp revisions of
       1.0 to 1.2.1; shift-mode hold of the new links in ``make eco-paths``
       (``runs/release_1_2_2.rst``)
   * - R12
     - The trace comparison replays the workload alone, so a missing enable
       term that moves ``cell_ready``, ``iq_valid`` or ``ring_out`` by a
       cycle after a reset, a refused update, a mode change, an abnormal
       strobe or backpressure would pass.
     - serious
     - The port traces of every bench run of each revision are compared
       cycle by cycle with those of release 1.2.1's sources.
     - ``make trace-runs``, ``make eco-trace-runs``, ``make
       metal-trace-runs``, seen failing on a one-cycle delay of
       ``iq_valid`` (``runs/trace_runs.rst``)
   * - R13
     - The clamp revision drew 0.06 mW more than the base in 1.2.1, and its
       frozen tree and placement cannot win that back, so a base at 19.45
       mW leaves it above 19.5.
     - medium
     - The base aims at 19.4 mW; the clamp and metal-only revisions are
       measured on the base's first routed database.
     - the three revisions measured on the base's first routed layout
       (15.333, 15.342, 15.334 mW) and in the release runs
       (``runs/release_1_3.rst``)
   * - R14
     - The clamp revision's bench took 34.7 to 40.3 s of CPU, and repeated
       runs vary by more than 10 s, so the cost of an RTL gate cannot be
       read from CPU seconds.
     - medium
     - Each RTL gate's cost is measured as instructions per simulated cycle
       on a fixed run, against the clamp revision's bench.
     - ``make bench-instructions``: +1.4% instructions per simulated cycle
       for the two RTL changes (``runs/bench_instructions.rst``); no RTL
       gate was added
   * - R15
     - Refilling freed rows with full spare clusters would add about 114
       flops on the ungated clock, about 0.5 mW.
     - medium
     - Clusters added only to hold the utilization band carry no flops; the
       pool's power counts against the goal.
     - 155 gate-only clusters, 52.11% placed; the whole pool draws
       0.091 mW (``runs/power_recovery.rst``)
   * - R16
     - The power target stands outside the lock.
     - medium
     - Not adopted: sign-off compares every checkout with the lock as it is
       now, so a locked power goal would fail the sign-off of releases 1.0
       to 1.2.x built from their commits. The goal ``power_mw`` max 19.5
       goes into the common configuration of the three revisions.
     - ``goals`` in the three revisions' release runs of 1.3

Release 1.4
-----------

The plan for the 98.304 MHz speed grade was reviewed by one reviewer who had
the requirements, the plan, the design at release 1.3 and the flow reports
of a clean rebuild. Two findings were serious and three medium, and all
were fixed in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R17
     - The common configuration named the 85 MHz ``func`` constraints, and
       an included file cannot be overridden, so the grade would be signed
       off at 11.764 ns and its period goal would fail. An SDC that only
       sets the period gets 0.306 ns of setup uncertainty from the 3% rule,
       under the specification's least of 0.353 ns.
     - serious
     - The mode tables move into each configuration's own file, unchanged
       for the three 85 MHz revisions; the grade's ``func`` constraints set
       10.172 ns and 0.353 ns on ``clk``, in ``func`` alone.
     - the grade's ``sdc`` and ``goals`` items; the period goal seen
       failing on the 85 MHz constraints (``runs/grade_98m.rst``)
   * - R18
     - Sign-off runs the bench, the gate-level runs, the mutants and the
       power workload at the first clock of the design file, 11.764 ns, so
       the grade's bench would not run at its period and its power would be
       measured 13.5% off its SDC.
     - serious
     - The grade has its own design file, made from ``design.json`` with
       ``clk`` at 10.172 ns by the same script as the clamp revision's.
     - the grade's ``bench``, ``gatesim``, ``mutants`` and ``power``
       items; the 85 MHz revisions' ``record`` still compared
   * - R19
     - Into the 2048x64 SRAMs' ``read_data`` registers the macro's access,
       the register's setup and the uncertainty take 10.18 ns of the
       period, and no placement of the data path closes the rest.
     - medium
     - Two ``sg13g2_buf_1`` on each of the 52 leaves of the 188 registers
       (about 0.18 ns of capture skew) after the tree; the paths out of
       ``read_data`` checked at placement for that slack.
     - slack by path class at placement, after the tree and after routing:
       SRAM reads -0.055 to +0.136 ns routed, paths out of ``read_data``
       over 4 ns at every stage (``runs/grade_98m.rst``)
   * - R20
     - Both sign-off modes hold ``test_mode``, so the recovery from
       ``test_mode`` through repair's buffer chains is timed only by the
       flow, with little margin.
     - medium
     - The reset fan-out after the core's synchronizer multiplexer is a
       clustered buffer tree, built by the flow and judged by the flow's
       recovery figure.
     - the flow's recovery class after routing: -0.092 ns in a run with
       repair's chains, +0.969 ns with the tree (``runs/grade_98m.rst``)
   * - R21
     - The bench spaces mode D strobes by 1,416,667 cycles, 14.41 ms at
       98.304 MHz, against the product's 1,638,400, and the deadline figure
       of the plan was taken at the nominal period.
     - medium
     - A bench of the project's own runs the sustained workload at the
       product's spacing; the specification gives every cycle count with
       its time at both clocks, mode D's last iteration by cycle 1,360,467
       (13.84 ms).
     - ``make grade-bench`` (``runs/grade_bench.rst``); specification,
       Cycle counts at 98.304 MHz

Release 1.5
-----------

Two faults of the RTL of releases 1.0 to 1.4 were found by running the block
at its ports against the specification, with a converter that keeps its
rate through the strobe and with strobes inside an iteration. Both reach
every revision and the speed grade, and both were fixed in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R22
     - The output stage dropped a leaving symbol only when the sequencer's
       start request reached it, two cycles after the strobe or at the end of
       a late start's copy, and never when nothing was to start. Samples of
       the cut symbol led the next one, and a strobe with nothing to start
       neither cut the symbol nor counted it. The bench held ``iq_ready`` low
       after every such strobe, so the case never arose there.
     - high
     - ``sym_strobe`` blocks the output stage's load in its own cycle, and
       the drop and the cut count follow the strobe. The output stage's
       clock gate stays open for the cycle of the cut pulse.
     - ``cuts``; the cut check of every run
   * - R23
     - An iteration abandoned by a strobe after its clip pass was timed on
       into the next symbol, so the longest-iteration status read 54,511
       cycles where a whole iteration reads 52,450.
     - medium
     - Timing stops when the next symbol begins.
     - ``iteration_status``
