Metal-only revision
===================

``lagan_mod_metal`` adds the output mute (ring bit 44, specification, Output
mute) to the base's final database by wiring spare cells, with no cell
added, removed, moved or resized. ``make metal`` runs it from committed
files: the patched copy (``eco/metal_rtl.patch`` on the base RTL, in
``build/metal``), its synthesis (``files.synth``), ``scripts/metal_patch.py``
for the rewiring and ``flow/metal.tcl`` for routing. The figures are from
the release run (``runs/release_1_2.rst``) unless stated.

Changed cones
-------------

The patched netlist has three new registers and one register whose next
state changed; signatures over random register, macro and port values found
them, and 12 base nets that the cones reuse were proved equal by the
equivalence checker before use.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
     - Built from spares
   * - ``u_ring_config.registers[191]`` (ring side)
     - the chain's bit 44 when an update is taken, else held; synthesis put
       it on the ring registers' clock gate with a multiplexer behind it
     - ``spare_pins_ring_flop_0`` on ``ring_clk``, two MUX2 in the pins
       column (the gate's enable and the multiplexer's select)
   * - ``u_config_sync.staging[191]``
     - the ring register while the handshake is idle and the request seen
     - ``spare_c1_0_flop_1``, one MUX2 in the pins column
   * - ``u_config_sync.active_config[191]``
     - the staging bit at the confirmation, cleared by the core reset
     - ``spare_c1_0_flop_0``, one MUX2 in cluster c1_0, reset pin on the
       core reset tree
   * - ``u_papr_sequencer.send_zero``
     - the base's next state or the mute with the send decision
     - AOI21 and inverter in cluster c2_1 in front of its D pin

A spare flop sits on the ungated clock, so a register that synthesis put
behind a clock gate is built with the gate's enable as a multiplexer
select. Each next state is taken from the cheapest network of spare types
(inverter, NAND2, NOR2, XOR2, AOI21, OAI21, MUX2, one or two gates, with an
inverter where needed) that matches it over the signatures; the sign-off's
``equiv`` check and ``make metal-equivalence`` prove the result.

The active mute runs from cluster c1_0 (x = 347 um) to the sequencer near
x = 1,480 um, and bit 44 of the chain from its flop to the pins column about
720 um, so the rewiring puts a spare ``sg13g2_buf_8`` on every 600 um:
``spare_c1_1_buf_0`` and ``spare_c2_0_buf_0`` on the mute, and
``spare_c1_0_buf_0`` on the chain bit. Each load takes the copy of its net
driven nearest to it, so the active flop's own feedback stays in its
cluster. In all 12 spares are used: 3 flops, 6 gates and 3
repeaters, and the spare map of the metal-only layout
(``build/lagan_mod_metal/spare_map.csv``, ``make metal-checks``) marks
those 12 as used.

The ring register is a qualified crossing into ``clk``, listed in
``signoff/lagan_mod_metal.toml`` by its spare name like the ring registers
of the common configuration.

Routing
-------

``flow/metal.tcl`` reads the base's final database with its fill, makes the
edits, removes the wires of every net touched and routes them again
incrementally. Nets that check_antennas reports take a free spare diode and
are routed again. The router ended with no violation and check_antennas
with no fault, so no diode was used.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Value
   * - cells added, removed, moved, resized (sign-off ``frozen``)
     - 0, 0, 0, 0 (goal ``metal_cells_changed`` = 0)
   * - nets rerouted
     - 30
   * - spare map on the final DEF
     - 184 spares, 184 in the pool list, 12 used
   * - setup, slow corner, worst of the design
     - +1.389 ns, as the base
   * - hold, fast corner, worst of the design
     - +0.102 ns (base +0.101)

Paths that the change touched, on sign-off's parasitics (``make
metal-paths``, ns):

.. list-table::
   :header-rows: 1

   * - Path
     - Base
     - Metal-only
   * - setup into ``send_zero``, slow corner
     - +6.032
     - +5.248
   * - worst setup through a used spare, slow corner (ring register to
       staging, a bounded crossing)
     -
     - +10.275
   * - hold into ``send_zero``, fast corner
     - +0.468
     - +0.528
   * - worst hold through a used spare's functional pins, fast corner (the
       ring register's own feedback)
     -
     - +0.276

The spare flops' scan links are in both layouts (hold +0.108 ns and more on
``SCD``).

Layers
------

``make layer-compare`` (``scripts/compare_layers.py --metal-only``) compared
the metal-only revision's GDS with the base's layer by layer in the release
run (34.5 s, 8 threads)::

    Metal2.drawing   10/0  differs, 98.049 um2 in 147 polygons, allowed
    Via1.drawing     19/0  differs, 0.758 um2 in 23 polygons, allowed
    Via2.drawing     29/0  differs, 6.137 um2 in 170 polygons, allowed
    Metal3.drawing   30/0  differs, 214.496 um2 in 98 polygons, allowed
    Via3.drawing     49/0  differs, 1.913 um2 in 53 polygons, allowed
    Metal4.drawing   50/0  differs, 603.529 um2 in 47 polygons, allowed
    Via4.drawing     66/0  differs, 1.552 um2 in 43 polygons, allowed
    Metal5.drawing   67/0  differs, 669.710 um2 in 21 polygons, allowed
    COMPARE LAYERS PASS

Every other layer, Activ, GatPoly, Cont, the implants, NWell, Metal1,
TopVia1 and TopMetal1 among them, is the same, so the revision needs new
masks for Metal2 to Metal5 and Via1 to Via4 alone. The script was seen to
fail on a copy of the base's GDS with one ``sg13g2_nand2_1`` moved 3 um
(Activ and pSD differ), and it reports the clamp revision's Activ, GatPoly,
Cont, pSD and NWell as differing.
