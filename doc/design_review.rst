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
       nominal period. A strobe during a copy delays the start until the copy
       ends, and a strobe before the first result sends a zero symbol. Both
       are counted.
     - ``abnormal``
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
     - The offered sample completes, the rest is dropped, the new symbol
       starts, and the event is counted.
     - ``abnormal``
   * - R6
     - A ring reset during the transfer loads a mixed set into the core.
     - medium
     - The core makes a captured set active only if the synchronized request
       is still present four cycles later, and the ring reset clears the
       request.
     - ``reset``, ``modes``
