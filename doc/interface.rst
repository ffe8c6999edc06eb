Lagan-MOD interface
===================

This document describes what is seen at the ports and in the ring registers of
``lagan_mod``. The function behind them is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 85 MHz (98.304 MHz in the speed grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - west
     - serial data into the chain
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - west
     - chain bit 0, from a register
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - west
     - shift the chain one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - west
     - load the registers from the chain
   * - ``cell_valid``
     - in
     - 1
     - ``clk``
     - north
     - a cell is offered
   * - ``cell_ready``
     - out
     - 1
     - ``clk``
     - north
     - the block takes the offered cell
   * - ``cell_data``
     - in
     - 8
     - ``clk``
     - north
     - bits 5:0 cell index, 7:6 type (0 MSC, 1 SDC, 2 FAC)
   * - ``cell_frame``
     - in
     - 1
     - ``clk``
     - north
     - first cell of a transmission frame
   * - ``iq_valid``
     - out
     - 1
     - ``clk``
     - south
     - a sample is offered
   * - ``iq_ready``
     - in
     - 1
     - ``clk``
     - south
     - the converter takes the offered sample
   * - ``iq_data``
     - out
     - 32
     - ``clk``
     - south
     - I in bits 31:16, Q in 15:0, two's complement
   * - ``sym_strobe``
     - in
     - 1
     - ``clk``
     - east
     - one-cycle pulse at the start of each symbol period
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - 0 in functional operation
   * - ``scan_in``
     - in
     - 9
     -
     - west
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - west
     - scan chain outputs

Both streams transfer in a cycle in which valid and ready are high together.
``iq_valid`` and ``iq_data`` do not change while a sample waits to be taken.
``cell_ready`` may change in any cycle, and a cell offered while it is low
stays offered.

Cells per frame
---------------

Each transmission frame on ``cell_data`` carries, in this order, the NSDC SDC
cells if it is the first of a super frame, the NFAC FAC cells and the NMUX
MSC cells of one multiplex frame, with ``cell_frame`` high on its first cell.
The counts are those of the DRM system specification (Digital Radio Mondiale
(DRM); System Specification, ETSI ES 201 980, clause 8.5) for the mode and
occupancy that the super frame starts with. In modes C and D every occupancy
acts as 3.

.. list-table::
   :header-rows: 1

   * - Mode, occupancy
     - NSDC
     - NFAC
     - NMUX
   * - A 0
     - 167
     - 65
     - 1,259
   * - A 1
     - 190
     - 65
     - 1,422
   * - A 2
     - 359
     - 65
     - 2,632
   * - A 3
     - 405
     - 65
     - 2,959
   * - B 0
     - 130
     - 65
     - 966
   * - B 1
     - 150
     - 65
     - 1,110
   * - B 2
     - 282
     - 65
     - 2,051
   * - B 3
     - 322
     - 65
     - 2,337
   * - C 3
     - 288
     - 65
     - 1,844
   * - D 3
     - 152
     - 65
     - 1,226

Release 1.1 therefore needs a coder that sends these counts. A coder that
sends release 1.0's counts (147 SDC cells in mode D against 152, for example)
breaks the expected order in the first transmission frame of every super
frame. Each super frame then adds one framing error (bits 27:24 of the ring)
and is dropped, so no symbol leaves the block.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay (slow corner)
   * - coder
     - ``cell_*``
     - 5.3 ns against ``clk``
   * - converter
     - ``iq_*``
     - 4.7 ns against ``clk``
   * - timing unit
     - ``sym_strobe``
     - 6.4 ns input against ``clk``
   * - ring
     - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - 25 ns against ``ring_clk``

Delays count from the mean arrival of the clock at the block's registers.

Configuration ring
------------------

The ring is a chain of 296 bits on ``ring_clk``. On each rising edge with
``ring_shift`` high, every bit moves one place towards bit 0 and ``ring_in``
enters at bit 295. ``ring_out`` shows bit 0. A host therefore writes the chain
by shifting bit 0 first, and reads it in the same order.

On an edge with ``ring_shift`` low and ``ring_update`` high, the configuration
registers load from the chain and the read-only fields of the chain load from
the core's status. The configuration part of the chain keeps what was shifted
in, so it reads back as written. The new set then crosses to the core, which
uses it as the specification's Configuration section describes.

An update is refused and counted up to 8 ``ring_clk`` cycles after an
accepted update, while that set crosses, and accepted from 9. A refused update
changes neither the registers nor the chain, and its count appears in bits
29:28 at the next accepted update. Updates are accepted while the core is in
reset, and the set written last is sent to the core when its reset ends. That
set crosses like any update, so an update about 2 to 8 ``ring_clk`` cycles
after ``rst_n`` rises is refused and counted as well.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Access
     - Reset
   * - 5:0
     - late starts (strobe during a copy)
     - read
     - 0
   * - 11:6
     - zero symbols (strobe before the first result)
     - read
     - 0
   * - 17:12
     - cut symbols (strobe while a symbol was still leaving)
     - read
     - 0
   * - 23:18
     - underruns (strobe with no symbol assembled)
     - read
     - 0
   * - 27:24
     - framing errors at the coder port
     - read
     - 0
   * - 29:28
     - refused ring updates
     - read
     - 0
   * - 30
     - twiddle table ready
     - read
     - 0
   * - 31
     - a register set has reached the core since its reset
     - read
     - 0
   * - 33:32
     - mode (0 A, 1 B, 2 C, 3 D)
     - write
     - 0
   * - 35:34
     - occupancy
     - write
     - 3
   * - 36
     - MSC 64-QAM (0: 16-QAM)
     - write
     - 1
   * - 37
     - SDC 16-QAM (0: 4-QAM)
     - write
     - 1
   * - 42:38
     - iterations (above 16 act as 16)
     - write
     - 0
   * - 43
     - floor_enable: minimum-envelope clamp in the ECO revision; no function
       in the base and metal-only revisions
     - write
     - 0
   * - 44
     - mute: output mute in the metal-only revision; no function in the
       base and ECO revisions
     - write
     - 0
   * - 47:45
     - reserved
     - write
     - 0
   * - 62:48
     - threshold T
     - write
     - 0x2000
   * - 63
     - reserved
     - write
     - 0
   * - 79:64
     - step
     - write
     - 0x4000
   * - 84:80
     - tone_count (above 16 act as 16)
     - write
     - 0
   * - 87:85
     - reserved
     - write
     - 0
   * - 88 + 9 j + 8 to 88 + 9 j
     - tone j (j = 0 to 15), two's complement carrier index
     - write
     - 0
   * - 248:232
     - longest iteration since the core reset, in ``clk`` cycles, one less
       than the spacing of successive iterations
     - read
     - 0
   * - 263:249
     - cycles of the latest inverse transform
     - read
     - 0
   * - 284:264
     - cycles from the strobe to the end of the copy pass of the latest
       finished symbol
     - read
     - 0
   * - 295:285
     - reserved
     - read
     - 0

Counters saturate at their largest value and are cleared by a core reset,
except the refused updates, which a ring reset clears. The read-only fields
show the core's values at the previous accepted update, because they are
captured when the core acknowledges a set. Writes to read-only fields are
ignored.

Revisions
---------

Three revisions of the block exist. They have the same ports, pins, timing
budgets, register map and reset values, and the ring reads back the same
chain in all of them. The integration notes describe how the revisions are
built and delivered.

.. list-table::
   :header-rows: 1

   * - Revision
     - CONTROL bit 11 (chain bit 43, ``floor_enable``)
     - CONTROL bit 12 (chain bit 44, ``mute``)
   * - base (``lagan_mod``)
     - a shift flop of the chain with no function; the value written is
       read back and ignored
     - a shift flop of the chain with no function
   * - ECO (``lagan_mod_eco``)
     - enables the minimum-envelope clamp of the clip unit (specification,
       clip unit); it crosses to the core with the rest of the set and
       applies from the next symbol assembled, like the threshold
     - a shift flop of the chain with no function
   * - metal-only (``lagan_mod_metal``)
     - a shift flop of the chain with no function
     - mutes the output (specification, output mute); it crosses to the
       core with the rest of the set and applies as soon as the set is
       active

With ``floor_enable`` clear the ECO revision gives the base revision's output
in every cycle, so a host that leaves the bit at its reset value of 0 sees
no difference between them. With the bit set, samples whose power is below
1/64 of T^2 (but not zero) leave the clip unit raised to magnitude T/8, and
the output differs from the base revision's.

The same holds for ``mute`` in the metal-only revision. With the bit clear its
output is the base revision's in every cycle. With the bit set every symbol
leaves as zero samples while processing goes on, and the muted symbols are
not counted as zero symbols.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Ring side
   * - ``rst_n`` alone
     - datapath, sequencer, counters and interleaver slots cleared;
       ``cell_ready`` and ``iq_valid`` low; twiddle table refilled;
       ``cell_ready`` stays low until the ring's current set has arrived
     - registers kept; the current set is sent again after the release
   * - ``ring_rst_n`` alone
     - keeps running on its active set; takes the reset values when they
       arrive after the release
     - registers and chain return to their reset values, refused-update
       count cleared, an open transfer is abandoned
   * - both
     - as ``rst_n`` alone; the first set is the reset values
     - as ``ring_rst_n`` alone

A transfer that a ring reset interrupts never reaches the core's active set,
because the core makes a captured set active only when the request is still
present four ``clk`` cycles after the capture. No port accepts a transfer while
the logic behind it is in reset: ``cell_ready`` is low and ``iq_valid`` is low
during a core reset, and ring updates are ignored during a ring reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - FFT bank
     - a butterfly read of a word that a butterfly still in the pipeline will
       write
     - the reads stop until the pipeline is empty, then resume; the read sees
       the written value
   * - FFT bank
     - two reads and two writes in one cycle
     - always four different banks, by the bank mapping
   * - interleaver macro
     - a cell word write and a read in one cycle
     - the write goes first, the read one cycle later; they never address
       the same slot
   * - interleaver slot
     - the coder offers the next multiplex frame while its slot is still
       being read
     - ``cell_ready`` stays low until the slot is free
   * - symbol store
     - the assembler writes the next symbol while the mask sweeps the current
       one
     - the mask goes first and the assembler waits; they never address the
       same slot
   * - output buffer
     - a copy pass and the sending of a symbol
     - they use different buffers; a strobe during a clip or copy pass
       delays the start of sending until the pass ends
   * - output stream
     - a strobe while the previous symbol is still leaving
     - the sample already offered completes and the rest is dropped,
       whether or not a new symbol starts
   * - configuration crossing
     - a ring update while a set is still crossing
     - refused and counted; the set in flight arrives unchanged
   * - configuration
     - a set that changes the frame format
     - applies with the next super frame at the coder port, together with
       the rest of that set
