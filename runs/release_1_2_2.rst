Release 1.2.2
=============

Release 1.2.2 is release 1.2.1 with the clamp revision's ring register moved
into the ``ring_clk`` scan chain. The base and metal-only revisions, their
RTL, layouts and figures are release 1.2.1's; only the clamp revision's
netlist edits and layout change.

Fault
-----

The clamp ECO (``scripts/eco_patch.py``) chose the scan chain of each new
flop from the name of the root net of its clock leaf. The clamp's ring-side
register ``u_ring_config.registers[191]`` hangs on a leaf of ``_000568_``,
the output of a clock gate that synthesis inferred on ``ring_clk``. The name
does not say ``ring_clk``, so the register was taken for a ``clk`` flop and
stitched into chain 1. The 1.2.1 clamp revision's ECO report reads::

    clock u_ring_config.registers[191]$_DFFE_PP0P_: leaf clknet_leaf_0__000568_ of _000568_, 4 loads before, 274 um from its logic
    scan u_ring_config.registers[191]$_DFFE_PP0P_: chain 1 (clk) in front of u_config_sync.staging[188]$_DFFE_PP_, 18 um

Chain 1 then ran from ``u_config_sync.active_config[188]`` (``clk``) through
the ring register (``ring_clk``) into ``u_config_sync.staging[188]``
(``clk``). The constraints time no hold between the two clocks in either
mode, and at the fast corner ``ring_clk`` reaches its leaves about 0.4 ns
before ``clk`` (``runs/clock_tree.rst``). With both clocks pulsed together
in shift, the bit launched by the ring register can reach
``staging[188]`` before that flop's own edge, and the chain loses a bit.
The scan shift simulation has no delays and cannot show it. Shift-mode
timing of the two links on the 1.2.1 layout and sign-off's parasitics (the
release run of ca07c82, ``make eco-paths``' scan link report run by hand)::

    scan link in  chain 1: u_config_sync.active_config[188]$_DFFE_PP0P_ -> u_ring_config.registers[191]$_DFFE_PP0P_ -> u_config_sync.staging[188]$_DFFE_PP_: not timed
    scan link out chain 1: u_config_sync.active_config[188]$_DFFE_PP0P_ -> u_ring_config.registers[191]$_DFFE_PP0P_ -> u_config_sync.staging[188]$_DFFE_PP_: not timed

Fix
---

The ECO now finds a new flop's clock port by tracing its leaf back through
the base's netlist, through clock gates, buffers and inverters, as the
base's scan stitcher does, and chooses the nearest chain flop on that
port. The other 22 new flops keep their places; the ring register now goes
into chain 8, 4 um from its neighbour::

    clock u_ring_config.registers[191]$_DFFE_PP0P_: leaf clknet_leaf_0__000568_ of _000568_ (port ring_clk), 4 loads before, 274 um from its logic
    scan u_ring_config.registers[191]$_DFFE_PP0P_: chain 8 (ring_clk) in front of u_ring_config.registers[189]$_DFFE_PP0P_, 4 um

=====  ======  ===========  ===========  ============
Chain  Clock   Base         Clamp 1.2.1  Clamp 1.2.2
=====  ======  ===========  ===========  ============
0      clk     695          695          695
1      clk     695          703 (1 ring) 702
2      clk     695          695          695
3      clk     695          696          696
4      clk     695          695          695
5      clk     694          697          697
6      clk     693          704          704
7      clk     695          695          695
8      ring    596          596          597
=====  ======  ===========  ===========  ============

With the chain fixed, the shift mode times both links like the other ring
chain links. ``make eco-paths`` now reports shift-mode hold at the fast
corner and setup at the slow corner on the scan links into and out of every
flop that the ECO adds, and fails on a link that is not timed or misses. On
the record run's layout and parasitics (commit 845d731)::

    scan link in  chain 8: u_ring_config.dropped[1]$_DFFE_PP0P_ -> u_ring_config.registers[191]$_DFFE_PP0P_ -> u_ring_config.registers[189]$_DFFE_PP0P_: slack 0.204 ns
    scan link out chain 8: u_ring_config.dropped[1]$_DFFE_PP0P_ -> u_ring_config.registers[191]$_DFFE_PP0P_ -> u_ring_config.registers[189]$_DFFE_PP0P_: slack 0.230 ns
    SCAN LINKS PASS: 46 links, 0 not timed or missing

The 46 links of the 23 new flops have at least 0.150 ns of hold in shift at
the fast corner, and setup slack above 46 ns at the slow corner. On the 1.2.1
layout the same report fails with the two links above not timed (``SCAN
LINKS FAIL: 46 links, 2 not timed or missing``).

One-clock chain check
---------------------

``scripts/check_chain_clocks.py`` (``make chain-clocks``) traces every
chain from its ``scan_in`` port to its ``scan_out`` port through the
layout's nets, and every flop's clock from its CLK pin to an input port,
and fails on a chain with flops of two clocks, a clock it cannot trace, a
broken or forked chain, a scan flop in no chain, or a chain file that
differs from the layout. No name is read for its meaning. ``make signoff``
runs it on the final layout of each revision and CI on the stitched
placement of the base (``make scan chain-clocks``). On the clamp revisions
of every earlier release it fails; 1.0 and 1.1 were built again from their
commits (62ff97f and bd61eff, final DEFs byte-identical to those recorded)
for this, and 1.2's clamp layout is 1.2.1's::

    FAULT chain 1 mixes clocks clk (702), ring_clk (1); on ring_clk: u_ring_config.registers[191]$_DFFE_PP0P_
    FAULT chain 1: the chain file says clk, the layout ['clk', 'ring_clk']
    CHAIN CLOCKS FAIL eco121: 9 chains, 6176 flip-flops, 2 faults

======================  ======================================  =======================
Release                 Clamp revision                          Base, metal-only
======================  ======================================  =======================
1.0 (62ff97f)           FAIL, chain 1 (707 flops, 1 on ring)    base PASS
1.1 (bd61eff)           FAIL, chain 1 (700 flops, 1 on ring)    base PASS
1.2, 1.2.1 (ca07c82)    FAIL, chain 1 (703 flops, 1 on ring)    base PASS, metal PASS
1.2.2                   PASS                                    base PASS, metal PASS
======================  ======================================  =======================

In 1.0 the ring register stood in front of
``u_papr_sequencer.framing_count[3]``, in 1.1 and 1.2 in front of
``u_config_sync.staging[188]``.

Record run
----------

``signoff run signoff/lagan_mod_eco.toml --record`` on commit 845d731 with
the base's final layout of release 1.2.1 (final DEF SHA-256 beginning
01aeb4992c4ae8db): ``SIGNOFF PASS lagan_mod_eco: 30 passed``, the clamp
revision's figures written to ``runs/signoff.csv``. The metal-only
revision's edits, which the changed ECO script also makes, were made again
and gave a final DEF byte-identical to 1.2.1's (d42428c4aab5fd4a), so the
base's and the metal-only revision's recorded figures stand.

=============================  ===========  ===========
Clamp revision                 1.2.1        1.2.2
=============================  ===========  ===========
ECO instances added            307          308
setup slack, slow corner       +1.389 ns    +1.389 ns
hold slack, fast corner        +0.101 ns    +0.102 ns
cell area                      874,637 um2  874,644 um2
power, sustained workload      23.078 mW    23.078 mW
=============================  ===========  ===========

The one instance more is a ``sg13g2_buf_1`` of the load repair on the
changed scan nets.

Plain sign-off of the release commit
------------------------------------

A plain ``make signoff``, as the README gives it, ran in a fresh clone of
b012979 beside the project's folder, with an empty build folder and
``THREADS`` = 8. In 73 minutes it built the three revisions and their views,
signed the three off (two at a time, each started after the previous one's
bench), ran the project's own checks on each, the front unit benches and
the three final equivalence proofs, and exited 0. Other jobs shared the
machine for most of the run. It is the first whole ``make signoff`` with the
one-clock chain check, the scan link report and the three proofs at its
end.

::

    PASS  bench        11 of 11 items passed, 27 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        12 of 12 items passed, 40 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  bench        11 of 11 items passed, 44 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

    CHAIN CLOCKS PASS lagan_mod: 9 chains, 6153 flip-flops, 0 faults
    CHAIN CLOCKS PASS lagan_mod_eco: 9 chains, 6176 flip-flops, 0 faults
    CHAIN CLOCKS PASS lagan_mod_metal: 9 chains, 6153 flip-flops, 0 faults
    SCAN LINKS PASS: 46 links, 0 not timed or missing

The final DEFs' SHA-256 begin 01aeb4992c4ae8db (base) and d42428c4aab5fd4a
(metal-only), as in releases 1.2 and 1.2.1, and 999e25feacd581e4 (clamp), as
in the record run. The benches took 17.8, 19.4 and 26.3 s of CPU
(``rtl_simulation_s``). Every other own check passed on each revision as in
release 1.2.1: scan shift, four-state reset of RTL and netlist, floorplan
(52.96% with the spares), clock report, trace comparison, spare map, ECO
FROZEN, COMPARE LAYERS, VIEWS, and ``front: 10 passed, 0 failed``. The
equivalence checker proved all three final netlists EQUIVALENT to their RTL
with the SRAMs compared at their pins.

Release bars
------------

``signoff run --release`` then ran on each revision on the same build, each
with its own output folder, two at a time and no two benches together
(``SIGNOFF_OUT_ROOT`` with ``scripts/signoff_revisions.sh --release``), in
37 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

The benches took 24.6, 21.1 and 21.2 s of CPU. Other jobs shared the
machine during both runs.
