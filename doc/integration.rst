Lagan-MOD integration notes
===========================

``lagan_mod`` is a hard block for the exciter chip, placed between the coder
block to the north and the converter block to the south. It is delivered in
three revisions at 85 MHz and a speed grade at 98.304 MHz (Speed grade,
below), each as GDS, LEF, Liberty for the slow, typical and fast corners, a
Verilog netlist, SPEF by corner and SDC by mode.

.. list-table::
   :header-rows: 1

   * - Revision
     - Built by
     - Views
   * - base
     - ``make views``
     - ``build/lagan_mod/views``
   * - ECO (minimum-envelope clamp)
     - ``make eco-views``
     - ``build/lagan_mod_eco/views``
   * - metal-only (output mute)
     - ``make metal-views``
     - ``build/lagan_mod_metal/views``

The ECO revision is the base's routed layout with the clamp added by a
metal and placement change of a few hundred cells. The metal-only revision
is the base's routed layout with the mute made from the base's spare cells
by new wiring alone. All three share the outline, the pins, the SRAMs and
their places, the clock tree's buffers and the power grid, and their LEF
views give the same size and the same 76 pin shapes. Their GDS, netlists and
SPEF differ inside the block. Their Liberty views are written from each
revision's own layout and parasitics, and the SDC views name a reference
register for the port budgets that is chosen in each layout. Any revision
drops into the same place in the chip. The interface description gives the
functional differences, CONTROL bit 11 (``floor_enable``) and bit 12
(``mute``).

The metal-only revision's CONTROL bit 12 (chain bit 44, ``mute``) sends every
symbol as zero samples while processing goes on (specification, Output
mute). In the base and ECO revisions the bit is a shift flop of the chain
with no function. It reads back as written in all three, so a host can write
the same sets to every revision, and a host that leaves the bit at 0 sees the
base revision's output from the metal-only revision.

Speed grade
-----------

From release 1.4 the base is also delivered as a 98.304 MHz speed grade,
``lagan_mod_98m``, for a chip that runs its converter and the modulator
from one clock of 2,048 times 48 kHz. It is the base's RTL laid out again
with ``clk`` at 10.172 ns, so it has the base's function (no clamp and no
mute: CONTROL bits 11 and 12 are shift flops with no function, as in the
base) and masks of its own.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Configuration
     - Built by
     - Views
   * - 85 MHz (base, ECO, metal-only)
     - 11.764 ns
     - ``signoff/lagan_mod*.toml`` above
     - as above
     - as above
   * - 98.304 MHz
     - 10.172 ns
     - ``signoff/lagan_mod_98m.toml``
     - ``make grade``
     - ``build/lagan_mod_98m/views``

The grade has the base's outline, pins and pin order, SRAM places, grid and
spare plan: its LEF view has the base's size and the same 76 pin shapes, and
only the antenna figures of the pins and the obstructions differ. Its GDS,
netlist, Liberty, SPEF and SDC views are its own and must not be mixed with
the 85 MHz ones. The port budgets keep their values in ns (coder 5.3 ns,
converter 4.7 ns, strobe 6.4 ns, ring 25 ns against ``ring_clk``), so the
block's own share of a ``clk`` port path is 1.59 ns shorter than at
85 MHz. ``ring_clk`` stays at 50 ns, and scan shift at 50 ns on both
clocks. The RTL counts its symbol deadlines in ``clk`` cycles from the
85 MHz symbol lengths, so at 98.304 MHz every deadline falls earlier in the
symbol than it needs to (specification, Cycle counts at 98.304 MHz).

The capture registers of the three 2048x64 SRAMs' read data are clocked
about 0.18 ns after the rest of their tree, and the core's reset fan-out is
a buffer tree; neither changes the block's pins or views in kind.

Spare cells and masks
---------------------

From release 1.2 the base layout carries 184 spare cells in twelve clusters,
one in the pins column and eleven in the channels of columns 1 to 5
(``doc/spares.png``). Each cluster holds inverters, a ``sg13g2_buf_8``
repeater, NAND2, NOR2, AOI21, OAI21, XOR2, MUX2, two scan flops on ``clk``,
two antenna diodes and its own tie cells; the pins column's cluster adds two
scan flops on ``ring_clk`` and two more multiplexers. ``doc/spare_map.csv``
lists every spare with its master, clock, place and cluster, so a fix can be
planned without the database. Spare flops are on the ungated clock trees and
in the scan chains.

From release 1.3 the pool also holds 155 clusters of the same gates without
flops (2,015 cells more, 2,199 in all), which keep utilization in its band
after clock gating removed the enable multiplexers. They stand along the
channels of columns 1 to 5 in proportion to the logic placed there.

The metal-only revision keeps every cell of the base in its place, fill
included. Its GDS differs from the base's in Metal2, Metal3, Metal4 and
Metal5 and in Via1, Via2, Via3 and Via4 alone (``make layer-compare``), so
it needs those eight masks and reuses every other mask of the base, Metal1,
TopVia1 and TopMetal1 among them. The ECO revision placed new cells, so it
needs a full mask set.

Release 1.1 builds both revisions on the DRM30 frame structure and replaces
release 1.0 in the same footprint. The outline, the pin shapes, the SRAM
places and the grid are those of release 1.0, and its LEF views keep 1.0's
size and pins; their antenna figures and obstructions, and the GDS,
netlists, Liberty and SPEF views, are new. The coder block must send the
standard's cell counts (Coder, below).

Release 1.5 drops a leaving symbol from the cycle of the strobe on and times
only whole iterations in the status (specification, Output and Status), in
every revision and in the speed grade. The base and the grade are new
layouts of that RTL, so their base layers differ from release 1.4's and each
needs a full mask set. The clamp and metal-only revisions are made on the new
base as before, and the metal-only revision reuses every mask of release
1.5's base except the eight above. The outline, pin shapes, SRAM places, grid
and spare plan are unchanged, and every view is new.

Outline and pins
----------------

The outline is 3926.88 x 1065.96 um (3.68:1), fixed at RTL freeze.
Signal pins are on Metal2 on the north and south edges and on Metal3 on the
east and west edges. Their places are those of release 1.0, which the
layout of every later release takes from ``flow/lagan_mod.pins.tcl``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - north
     - ``cell_valid``, ``cell_ready``, ``cell_data[7:0]``, ``cell_frame``
     - within the first 130 um from the west end
   * - south
     - ``iq_valid``, ``iq_ready``, ``iq_data[31:0]``
     - under column 5, the easternmost
   * - east
     - ``sym_strobe``
     - level with the centre channel
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_out``, ``ring_shift``, ``ring_update``, ``test_mode``,
       ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - anywhere on the edge

Port timing is given in the interface description. The budgets count from
the mean arrival of the clock at the block's registers, so the chip's clock
tree delivers ``clk`` and ``ring_clk`` to the pins with its own insertion
delay, and the block's own insertion delay (1.94 ns on average at the slow
corner) is part of the block's Liberty view.

Timing views
------------

Each revision's Liberty views are written one corner at a time, each from
the layout with that corner's libraries alone and from that corner's SPEF,
with the functional constraints less their driving cells. Every corner's
SPEF is extracted with the flow's rules and the technology LEF's cut
resistances, as sign-off extracts; the slow and fast SPEF scale the
capacitance by 1.12 and 0.88, as sign-off's parasitics of those corners do.
On the base layout, every output port's arrival on the views' parasitics
lay within 0.004 ns before and 0.063 ns after its arrival on sign-off's, at
every corner, and within 0.015 ns after at the fast corner
(``runs/timing_views.rst``): keep 15 ps in hand for hold in the chip on the
block's outputs. ``make views-check``
checks that every clock-to-output arc is shorter at the fast corner than at
the typical one and there than at the slow one.

Use the slow and fast views of release 1.2.1 or later only. Releases 1.0,
1.1 and 1.2 made their slow and fast views from another rule set, which
gives this layout 2.3 to 2.9 times the capacitance: their fast views put
some outputs up to 1.9 ns later than the block drives them, which would
hide hold faults in the chip, and their slow views up to 5.9 ns later. Their
typical views and every other view stand. Release 1.2.1 has the layouts of
release 1.2 and replaces any of them in the same footprint.

Routing layers
--------------

The block uses Metal1 to Metal5 for signals and clocks, and TopMetal1 for its
supply straps. TopMetal2 is free for the chip over the whole block. The chip
must not route over the block on Metal5 or below.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its supply pins are
vertical TopMetal1 straps, 2.2 um wide, at a pitch of 75.6 um per net: VSS at
x = 18.4 + 75.6 k um and VDD at x = 56.2 + 75.6 k um, 52 straps each, running
the height of the core. A short VSS strap of the same width stands at
x = 1777.58 um over column 3 and runs from y = 698.67 um to 1062.81 um. The
chip feeds them from horizontal TopMetal2 straps across the whole block, VDD
at y = 133, 383, 633 and 883 um and VSS at y = 258, 508, 758 and 1008 um of
the block (a pitch of 250 um per net), with TopVia2 arrays at every crossing
with a strap of its own net. The short strap therefore takes vias at
y = 758 and 1008 um only.

The static IR drop limit of 3% per rail is the block's own share. It is
checked with the crossings above as ideal sources, so the chip's TopMetal2
grid and the package must keep their drop within the chip's remaining budget.
On the sustained workload the block draws about 15.6 mW at the typical
corner in release 1.5, 15.3 mW in releases 1.3 and 1.4 and about 23 mW in
releases 1.0 to 1.2.2. The 98.304 MHz grade draws about 17.5 mW.

Clocks and resets
-----------------

``clk`` (85 MHz) and ``ring_clk`` (20 MHz) are asynchronous. Both resets are
active low, asserted asynchronously and released inside the block through a
two-stage synchronizer on their own clock. In test mode (``test_mode`` high)
the synchronizers pass the reset pins straight through.

The ring's host must leave at least two ``ring_clk`` cycles after
``ring_rst_n`` rises before it shifts, and at least nine ``ring_clk`` cycles
from an accepted update to the next, because an update sooner is refused and
counted. After a core reset the block fetches the ring's registers itself,
and an update in the first eight ``ring_clk`` cycles after ``rst_n`` rises
can be refused (interface description, Configuration ring).

Coder
-----

Release 1.1 builds its symbols on the DRM30 frame structure, so the coder
block must send the standard's numbers of SDC, FAC and MSC cells per
transmission frame, which the interface description lists by mode and
occupancy (Cells per frame). A coder built for release 1.0 sends other
counts in every mode and occupancy. With such a coder the block counts one
framing error per super frame, drops every super frame and sends no symbol.

Test
----

Scan uses nine muxed-D chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``.
Every chain holds flops of one clock, so no shift path crosses between the
clocks, whose hold the constraints do not time.
The clock gates that synthesis infers (about 1,000 from release 1.3 on) take
``scan_en`` on their test enable, so every gated register shifts.
Shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 20 MHz.
In functional operation ``test_mode`` and ``scan_en`` must be held low. The
SRAMs' built-in test ports are tied off inside the block.

Take the clamp revision from release 1.2.2 or later. In the clamp revisions
of releases 1.0 to 1.2.1 the clamp's ring register (``ring_clk``) stands in
chain 1 between two ``clk`` flops, with no hold timed on either link, and
at the fast corner ``ring_clk`` reaches its flops about 0.4 ns before
``clk``, so chain 1 can lose a bit in shift. Release 1.2.2 moves it into
chain 8, which then holds 597 flops, and chain 1 holds 702. The base and
metal-only revisions of every release have chains of one clock, and their
layouts in release 1.2.2 are those of release 1.2.1.
