Clock gating
============

The block gates its clock in two ways. Seven clock gates stand in the RTL (``clock_gate`` around
``sg13g2_slgcp_1``, with ``test_mode | scan_en`` on the test enable), one for each group of units that idles
together, and synthesis turns register enables into further gates of the same cell. Up to release 1.2.1 the
registers on the root ``clk`` got none of those gates, although most of them load rarely (``config_sync`` on a
configuration update, ``papr_sequencer`` a few times a symbol), and behind the RTL gates almost no bank got a
second one.

Cause
-----

Synthesis makes no gate from an enable that it reads from registers whose asynchronous clear is neither a
declared reset nor timed, since such a clear may change the enable at any moment. An enable that comes from a
port still gets its gate. Every clear of the core comes from ``reset_sync``, whose test bypass selects ``rst_n``
in test mode and the synchronizer's second stage otherwise. Synthesis sees that choice as the clear, not the
reset port, and finds it untimed in two ways:

- ``rst_n`` lies under the constraints' one-cycle delay limit, which is an exception and not a timed path;
- ``test_mode`` has an input budget on ``ring_clk`` beside its ``clk`` one, so its path to a ``clk`` clear is a
  crossing.

Either one alone refuses the enables. Nearly every enable of the core is computed from registers behind that
clear, also where the register loaded (``staging``, ``status_hold``) has no reset itself. Only enables from ports
got gates: ``ring_shift`` and ``ring_update`` in ``ring_config`` and the super frame start in ``cell_input``,
588 bits in all. The RTL gates play no part, and neither do the crossing exceptions, the budget of
``sym_strobe``, the derates or the gating options that were tried.

Experiments
-----------

Each row is ``make synth THREADS=4`` of commit 845d731 with one change, made in a copy of the constraints, the
synthesis script or the RTL outside the repository. Bits are those behind the gates that synthesis added, and the
estimate is synthesis's own of the layout against 11.764 ns.

==================================================================  =====  =====  ======  ============
Change                                                              Gates  Bits   Cells   Estimate
==================================================================  =====  =====  ======  ============
none                                                                  118    588  49,997  +0.009 ns
``test_mode`` and ``scan_en`` without their ``ring_clk`` budget       118    588  50,179  +0.14 ns
``rst_n`` without its delay limit                                     118    588  49,997  +0.009 ns
both of the above                                                     922  4,391  42,477  +0.01 ns
both, but ``scan_en`` keeps its ``ring_clk`` budget                   922  4,391  42,530  +0.009 ns
``test_mode`` without ``ring_clk``, ``ring_rst_n`` without limit      118    588  50,027  +0.09 ns
without the four crossing exceptions                                  118    588  50,636  -5.91 ns
without the derates                                                   118    588  49,948  +0.09 ns
``sym_strobe`` budget 2.0 ns in place of 6.4 ns                       118    588  49,997  +0.009 ns
gates shut in reset, no enable read from a clear                      118    588  49,997  +0.009 ns
functional-mode constraints (``test_mode``, ``scan_en`` held 0)       118    588  49,997  +0.009 ns
RTL: ``clock_gate`` a plain wire, no RTL gates                        118    588  50,034  +0.06 ns
RTL: ``reset_sync`` without the test bypass                           965  4,597  41,755  +0.03 ns
one period for every clock, no constraints read                       959  4,573  41,870  +0.05 ns
==================================================================  =====  =====  ======  ============

Without the crossing exceptions synthesis times ``test_mode`` from the ring clock's edges into the core's clears
as a path between related clocks, which is the missed estimate. Without the RTL gates the same 588 bits get
gates, so the refusal does not come from them.

A block of two registers shows the rule alone. A one-bit register cleared through ``reset_sync`` loads an
eight-bit bank without reset. Under one clock with a budget on every port, the bank gets no gate while ``rst_n``
has the delay limit, and two gates for its 8 bits without it. With the limit left out and a second clock added,
it gets its gates while ``test_mode`` has a ``clk`` budget alone, and none once ``test_mode`` also has a
``ring_clk`` budget. With the bypass taken out of ``reset_sync`` it gets them under the delay limit.

Fix
---

The constraints stay as they are, since the layout and sign-off read them and each of the two lines has its
reason there. The synthesis script takes the delay limit off ``rst_n`` and the ``ring_clk`` budget off
``test_mode`` after reading them (commit 1f80622), and both keep their ``clk`` input delays. Synthesis then
bounds ``rst_n`` to the clears by the recovery check within one core cycle, and ``test_mode`` into ``ring_clk``
registers by the one-cycle limit on the crossing, which is no looser than before. The RTL is unchanged. The
equivalence job of ``make equivalence``, run on the synthesized netlist, proved it equal to the RTL (EQUIVALENT,
16 s).

Before is commit 845d731 and after is 1f80622, from ``make synth`` and ``make clock-banks`` (commit 47d1642):

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
gates added by synthesis               118             922
register bits behind them              588             4,391
of which keep a multiplexer            388             193
cells                                  49,997          42,530
estimate against 11.764 ns             +0.009 ns       +0.009 ns
bits on the ``clk`` port               724             57
bits on the ``ring_clk`` port          201             201
bits behind one RTL gate alone         4,614           1,478
bits behind an RTL and an added gate   195             3,331
=====================================  ==============  ==============

The banks on the root clock:

==================================  ====  =======  ===========
Bank                                Bits  Before   After
==================================  ====  =======  ===========
``config_sync.staging``              191  ``clk``  added gate
``config_sync.active_config``        191  ``clk``  added gate
``config_sync.status_hold``           94  ``clk``  added gate
``papr_sequencer``, 16 banks         190  ``clk``  added gates
``papr_sequencer``, the rest          46  ``clk``  ``clk``
==================================  ====  =======  ===========

The 46 bits left in ``papr_sequencer`` are its five status counters (28 bits) and 18 bits of flags and state,
most of which load on every cycle, and synthesis reports 104 bits in all left ungated as too small a set. Behind
the RTL gates most banks now get a second gate, among them the clip unit's delay lines, ``tone_mask``,
``symbol_assembler`` and ``cell_interleaver``. On the ``ring_clk`` side ``config_sync.ring_status`` (94 bits)
and the 96 chain bits that an update loads keep their multiplexers, since ``ring_rst_n`` keeps its delay limit and
``test_mode`` reaches those clears from ``clk`` now.

Layout and sign-off
-------------------

``make final THREADS=4`` took each netlist through the flow in under two minutes, the one of 845d731 in a clean
export of that commit, and the scan step opened all 922 added gates by ``scan_en``. The global route of 1f80622
ended with 5 tracks of overflow (1 on 845d731), and detailed routing finished with no violation on both. Sign-off
ran on each layout with ``--only power,slack,clocks,electrical`` and ``--only placement,size``, and every check
that ran passed on both. A whole ``signoff run signoff/lagan_mod.toml -j 4`` of 1f80622's layout then passed 29
checks in 65 minutes and failed ``record`` alone, on the five figures that the change moves (power, cells, area,
wire length and timed endpoints against ``runs/signoff.csv``).

=================================  ==========  ==========
Figure                             845d731     1f80622
=================================  ==========  ==========
power, sustained workload          23.016 mW   16.826 mW
of which registers                 10.846 mW   4.965 mW
of which clock network             4.278 mW    4.095 mW
setup slack, slow corner           +1.389 ns   +1.443 ns
hold slack, fast corner            +0.101 ns   +0.103 ns
``clk`` insertion, slow corner     2.193 ns    2.042 ns
clock skew                         0.185 ns    0.293 ns
registers on port paths, ``clk``   0.070 ns    0.155 ns
synthesized cells (sign-off)       49,988      42,521
standard-cell area (um2)           869,969     838,434
=================================  ==========  ==========

The layout of 845d731 gave release 1.2.1's power, slack and cell count again. The power falls by 6.19 mW, 5.88
of it in the registers, and meets 19.5 mW with 2.7 mW in hand. The registers on port paths moved further from
the mean arrival but stay well inside the 0.5 ns allowed. Sign-off's worst one after the change::

    port_skew/func/slow_1p08V_125C/clk: 0.15546 ns (at most 0.5), u_output_stage.word_present$_DFF_PP0_/CLK at 2.197, mean 2.042; 0 of 85 port registers over

Not checked
-----------

The record of sign-off figures was not written anew, so ``record`` fails until a release run writes it. The ECO
and metal-only revisions were not rebuilt on the new base, and their ECO scripts were not run against it. The
``ring_clk`` banks above keep their multiplexers. The power is sign-off's, on the workload simulated without cell
delays, so glitch power is left out in both columns.
