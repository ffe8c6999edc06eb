Functional ECO: the minimum-envelope clamp
==========================================

The ECO revision adds the clamp of the specification (clip unit, ECO
revision) to the routed base. It starts from the base's final database,
``build/lagan_mod/final/lagan_mod.odb``, and never rebuilds the base.

Patch
-----

``eco/rtl.patch`` changes seven RTL files in a copy under ``build/eco``
(``make eco-source``); ``rtl/`` itself is unchanged.

- ``lagan_pkg``: ``floor_enable`` is the first field of ``config_t``, so
  every existing field keeps its bit and every base register its name.
- ``ring_config``: chain bit 43 loads into the register set on an accepted
  update, reset 0.
- ``config_sync``, ``cell_input``, ``cell_interleaver``: carry the bit in
  ``config_t`` with no edit.
- ``symbol_assembler``, ``papr_sequencer``: the bit follows the symbol as the
  threshold does, in ``superframe_floor_enable``, ``slot_floor_enable[1:0]``
  and ``process_floor_enable``. They are registers of their own, because a
  wider ``symbol_config_t`` would have moved the bits of the second slot and
  renamed 38 base registers.
- ``clip_unit``, ``clip_lane``: ``floor_delay[5]`` registers
  ``floor_enable & (P != 0) & (64 P < T^2)`` beside the region decision, and
  ``floor_delay[6..11]`` carry it like ``region_delay``. Stage 12 selects
  ``(T u + 2^17) >> 18``, rounded from bits 30:17 of the registered product
  with one bit of headroom (the product's magnitude reaches 2^30 - 2^15), in place of ``(T u + 2^14) >> 15``, and passes
  the noise when the region or the floor is set. No multiplier is added and
  the latency is unchanged.

The synthesized patched RTL has 49,069 cells against the base's 48,811 and
23 new registers; every base register keeps its name.
``eco/unit.patch`` lets the clip unit's unit bench drive ``floor_enable``
(``make eco-unit``): 501,081 vector pairs pass in each revision, the stored
sweep among them.

Netlist edits
-------------

No tool computes the functional change, so ``scripts/eco_patch.py`` writes
it as Tcl for ``flow/eco.tcl``:

1. Each new register of the synthesized patched netlist is added as the scan
   twin of its cell, with its fan-in cone copied gate by gate down to
   registers, macros, ports and ties. Where a patched net computes a
   function that a base net already computes, the base net is reused: nets
   are matched by signatures over 7,168 random and biased patterns, checked
   again at a second seed and then proved equal by ABC's ``cec`` on the two
   cones. 124 nets were reused and one match was refused by the proof. Each
   constant gets a tie cell of its own.
2. The selection stage of each lane is changed in place. A multiplexer in
   front of each of bits 14 to 29 of the registered product gives the
   existing rounding and subtraction ``scaled'[k] = floor ? scaled[k + 3] :
   scaled[k]`` (``scaled[17]`` for bit 14, ``scaled[30]`` above bit 27), so
   that the existing ``(scaled' + 2^14) >> 15`` yields ``(scaled + 2^17) >>
   18``. An OR gate widens the region decision. Only the loads that feed the
   noise registers move to the new gates; each register's own enable path
   and the scan path stay on it.
3. Each new register is clocked from a leaf of the tree that clocks its
   neighbours in the patched netlist, the nearest leaf with fewer than eight
   loads, and is placed at that leaf's sinks. It goes into the scan chain of
   its clock in front of the nearest chain register.

``flow/eco.tcl`` then takes the fillers out, applies the edits, moves new
cells off macro halos, and legalizes with every other cell locked. Base
cells and the base's other nets are held by ``setDoNotTouch`` while
``repair_design`` and ``repair_timing`` work, so only changed nets are
buffered. The changed nets lose their wires, global routing is updated
incrementally, antennas are repaired, detailed routing continues from the
remaining wires, and the fillers are placed again. SRAMs, pins, the clock
tree's buffers and the power grid are not touched.

Result
------

Figures from ``make eco`` at commit acc49c8 and ``signoff run
signoff/lagan_mod_eco.toml`` on that layout. The release run of commit 1436e1c
built the same layout byte for byte and gave the same figures
(``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances added (sign-off ``cells_added``)
     - 304: 23 flip-flops, 64 multiplexers and 2 OR gates of the selection,
       17 tie cells (``repair_design`` took out an 18th), 129 gates of the
       copied cones, 68 buffers of ``repair_design`` (fanout of the power
       registers and of the floor decision) and 1 hold buffer
   * - instances moved, resized, removed
     - 0, 0, 0
   * - detailed routing
     - 0 violations, 0 antenna faults
   * - new flip-flops on clock leaves
     - 23, leaves of 8 loads at most
   * - scan chains
     - 9 chains, 6,214 flops, shifted through in the scan check

The tight path is the clip unit's selection. On sign-off's parasitics at the
slow corner (``make eco-paths``):

.. list-table::
   :header-rows: 1

   * - Path
     - Base (221883a)
     - ECO (acc49c8)
   * - selection into the noise registers, lane 0
     - +2.788 ns
     - +1.817 ns (from ``floor_delay[11]``)
   * - selection into the noise registers, lane 1
     - +5.109 ns
     - +3.907 ns
   * - worst of the design
     - +1.257 ns
     - +1.043 ns (``power[0]`` to ``floor_delay[5]``, the new comparator)
   * - worst hold through new cells, fast corner
     -
     - +0.285 ns (``frame_config[191]`` to ``superframe_floor_enable``)

Equivalence
-----------

Sign-off's ``equiv`` proves the ECO's final netlist equal to the synthesized
patched RTL, register by register (6 of 6 items), and ``make
eco-equivalence`` (the project's equivalence checker) finds the final
netlist equivalent to the patched RTL.

Frozen
------

``[frozen]`` in ``signoff/lagan_mod_eco.toml`` keeps the ports, pin shapes,
pin order, outline, clock tree and placement of the base's final DEF, and
the TopMetal1 grid. The clock tree's sinks change by the 23 new flip-flops,
listed under ``except`` with that reason; no start cell moved. What
``[frozen]`` cannot hold is compared by ``scripts/eco_frozen.py`` in ``make
eco-checks``::

    Metal1: 6059 supply shapes in the base, 6059 in the ECO
    Metal5: 13100 supply shapes in the base, 13100 in the ECO
    SRAMs: 9 in the base, 9 in the ECO
    ECO FROZEN PASS

What failed on the way
----------------------

- Copying the cones whole added 432 cells, 130 of them inverters. Reusing
  base nets that compute the same function brought it to 218.
- The first selection patch moved every load of the product registers,
  their own enable multiplexers among them, and ``equiv`` failed on 68
  registers. Only loads that feed the noise registers move now.
- Signatures of 2,048 patterns matched two base nets that differ only in
  rare states, and ``equiv`` failed on two registers. Biased patterns, a
  second seed and the ABC proof of each reused net cured it.
- Names with brackets were written unescaped to the DEF, unlike the
  netlist, and sign-off found 108 changed nets without parasitics.
- Registers without reset tied to base tie nets hundreds of microns away
  broke the slew limit (3.2 ns against 2.5 ns); each now has its own tie.
- Without holding the base, ``repair_design`` buffered 86 nets, base nets
  among them, against its margins; cells started inside macro halos were
  legalized up to 279 um away.
