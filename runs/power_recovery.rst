Power before the recovery
=========================

Sign-off's ``power`` check gives 23.0 mW for the sustained workload at the
typical corner (``power_mw`` 23.016 mW in the base, 23.078 mW in the clamp
revision and 23.017 mW in the metal-only one), and the next release must bring it to at most 19.5 mW. This record breaks
that figure down as sign-off computed it, instance by instance, and counts
the SRAM accesses of the same workload, before any change to the design.

Where the figures come from
---------------------------

The power figures come from the output folders of the release run of release 1.2.1
(``signoff run --release`` of commit ca07c82, verdict PASS on all three
revisions), whose final DEFs are the release's (SHA-256 beginning
01aeb4992c4ae8db, 6646e3d4cf0dcf85 and d42428c4aab5fd4a). They were read by
``make power-breakdown``, ``make eco-power-breakdown`` and ``make
metal-power-breakdown``, with ``SIGNOFF_OUT`` set to the folder that holds
the three runs, at commit 4223ce0. ``scripts/power_breakdown.py`` reads the
run's ``power/instances.tsv`` (sign-off's power of every leaf instance, run
``test=workload``, mode func, corner typ_1p20V_25C), the Liberty files that
its power step named, ``activity/activity.tcl``, ``report.json`` and the
run's copy of the final DEF. Each register's clock is traced through the
DEF's nets from its CLK pin back to ``clk`` or ``ring_clk``, through
buffers, inverters and clock gates, and the clock tree class is every
buffer and inverter that this trace reaches from the two ports. Every
instance must be in both the DEF and the table with the same cell, and the
instances must add up to the run's ``power_mw`` within 0.1%. They add up to
it exactly in all three revisions. Each revision takes 7 to 9 s.

The access counts come from ``make macro-accesses`` at commit 4223ce0, which builds the
testbench with Verilator 5.046 on the RTL and the kit's functional SRAM
models, binds the monitor of ``tests/harness/macro_access.sv`` to the four
macro models and to the top, and runs ``+test=workload`` alone. The run
ended in ``BENCH PASS`` after 3,021,703 cycles. It took 36 s from an empty
folder (30 s to build, 5 s to run) and 9 s once built.

Following the kit's model, a cycle counts at the rising edge of the macro's
own clock pin. A write is ``A_MEN`` with ``A_WEN``, and a read is ``A_MEN``
with ``A_REN`` alone. A repeat read is a read at the address of the macro's
previous read with no write in between, so it returns what the macro already
gave. An idle cycle is ``A_MEN`` with neither. Window 0 runs until the first
strobe that the core takes, and window n from strobe n to the next, in which
the engine processes the run's n-th symbol (specification, Symbol schedule).
Windows 3 to 6 start at the workload's third strobe and its three probe
strobes, and the next strobe or the end of the run cuts them short.

Power by class
--------------

In mW:

================================  ===========  ======  ======  ==========
Class                             Instances    Base    Clamp   Metal-only
================================  ===========  ======  ======  ==========
flip-flops                        6,153        10.846  10.888  10.846
SRAM macros                       9            5.691   5.691   5.691
clock tree buffers and inverters  1,329        4.238   4.253   4.240
other logic                       48,361       2.122   2.127   2.122
hold and delay cells              586          0.078   0.078   0.078
clock gates                       125          0.040   0.040   0.040
fill, tie and antenna cells       72,789       0.000   0.000   0.000
total                             129,352      23.016  23.078  23.017
================================  ===========  ======  ======  ==========

The instance counts are the base's. The clamp revision has 6,176
flip-flops, 48,628 cells of other logic and 129,377 instances. Sign-off's
own groups agree with these classes. Its sequential figure (10.846 mW) is the
flip-flops, its clock figure (4.278 mW) the tree and the gates, and its
combinational figure (2.200 mW) other logic with the hold and delay cells. The clamp revision's 0.062 mW more comes from its 23
new flip-flops (0.042 mW), the clock tree's extra load (0.015 mW, with no
tree cell added) and their logic. The metal-only revision differs from the
base by 0.002 mW of switching power.

The flip-flops are 6,152 ``sg13g2_sdfrbpq_1`` and one ``sg13g2_sdfrbpq_2``.
The macros are the four FFT banks at 0.997 mW each (3.989 mW), the twiddle
table at 1.283 mW, the two output buffers at 0.208 and 0.207 mW, the symbol
store at 0.003 mW and the interleaver at 0.002 mW. The clock tree's largest
parts are 509 leaf ``sg13g2_inv_4`` behind the clock gates on ``clk``
(1.266 mW, while 54 more behind ``ring_clk``'s gates draw nothing), 89 trunk
``sg13g2_inv_8`` behind the gates (0.667 mW) and 96 leaf ``sg13g2_buf_4``
on the ungated ``clk`` tree (0.638 mW).

Clock branches
--------------

By the clock gate nearest the port, base. Enabled is the gate's output
toggle rate over the port's, from the activity file:

=====================  ========  =======  =====  =======  =======  =====
Gate                   Root      Enabled  Flops  Flop mW  Tree mW  mW
=====================  ========  =======  =====  =======  =======  =====
``u_engine_gate``      clk       0.627    3,044  7.376    2.276    9.654
none                   clk       1        748    2.699    1.516    4.215
``u_buffer_gate``      clk       0.627    128    0.270    0.161    0.434
none                   ring_clk  1        203    0.173    0.148    0.321
``u_store_gate``       clk       0.631    64     0.149    0.062    0.213
``u_table_gate``       clk       0.636    47     0.123    0.055    0.181
``u_front_gate``       clk       0.007    1,277  0.031    0.013    0.045
``u_output_gate``      clk       0.050    65     0.016    0.006    0.024
``u_twiddle_gate``     clk       0.009    184    0.008    0.002    0.011
79 gates on ring_clk   ring_clk  0.006    393    0.002    0.000    0.026
=====================  ========  =======  =====  =======  =======  =====

A flip-flop's power is almost all the internal power of its clock pin. A
spare flip-flop on the ungated ``clk``, whose D never changes, draws
3.73 uW (mean of 24, 3.65 to 4.09 uW). The 3,044 flip-flops behind the
engine gate, which passes 62.7% of the clock, draw 2.29 uW at the median
(1.75 to 5.88 uW). The two ``ring_clk`` spares draw 0.87 uW. The 79 gates
on ``ring_clk`` pass at most 0.6% of its edges. The row for them adds up
their branches, and its enabled figure is the largest.

By unit
-------

Base. A unit is the top-level instance name. Logic that synthesis flattened
and the clock tree carry no unit name (121,531 instances, 6.463 mW).

======================  =====  =======  ============  ========  ========
Unit                    Flops  Flop mW  uW per flop   Macro mW  Total mW
======================  =====  =======  ============  ========  ========
``u_fft_engine``        1,152  3.445    2.99          3.989     7.434
``u_clip_unit``         1,497  3.023    2.02          0         3.023
``u_config_sync``       588    1.863    3.17          0         1.863
``u_tone_mask``         395    0.909    2.30          0         0.909
``u_papr_sequencer``    236    0.825    3.50          0         0.825
``u_output_stage``      193    0.286    1.48          0.416     0.702
``u_symbol_store``      64     0.149    2.32          0.003     0.151
``u_twiddle_rom``       231    0.131    0.57          1.283     1.413
spare cells             26     0.091    3.51          0         0.091
``u_ring_config``       490    0.085    0.17          0         0.085
front end (three)       1,277  0.031    0.02          0.002     0.033
reset synchronizers     4      0.009    2.29          0         0.009
======================  =====  =======  ============  ========  ========

The front end is ``u_cell_input``, ``u_cell_interleaver`` and
``u_symbol_assembler``. The clamp revision adds 14 flip-flops to
``u_clip_unit`` (3.054 mW), 2 to ``u_config_sync`` and 7 elsewhere.

Register banks
--------------

Base, the 15 banks that draw most. A bank is a register name without its bit
index and synthesis suffix. Enabled is the clock pin's toggle rate over the
root port's:

=======================================  ====  =====  ========  =======
Register                                 Bits  mW     Clock     Enabled
=======================================  ====  =====  ========  =======
``u_clip_unit.u_lane0.sample_delay``     352   0.713  gated     0.627
``u_clip_unit.u_lane1.sample_delay``     352   0.709  gated     0.627
``u_config_sync.staging``                191   0.702  ungated   1
``u_config_sync.active_config``          191   0.702  ungated   1
``u_config_sync.status_hold``            94    0.336  ungated   1
``u_fft_engine.pipe_address1``           96    0.245  gated     0.627
``u_fft_engine.pipe_address0``           96    0.243  gated     0.627
``u_tone_mask.signal_delay``             96    0.221  gated     0.627
``u_symbol_store.u_ram.read_data``       64    0.149  gated     0.631
``u_output_stage.u_buffer_b.read_data``  64    0.143  gated     0.627
``u_papr_sequencer.process_config``      38    0.139  ungated   1
``u_output_stage.u_buffer_a.read_data``  64    0.128  gated     0.627
``u_fft_engine.clip_sample1``            32    0.121  gated     0.627
``u_fft_engine.u_bank0.read_data``       32    0.110  gated     0.627
``u_fft_engine.butterfly_in1``           32    0.109  gated     0.627
=======================================  ====  =====  ========  =======

748 bits on ``clk`` have no clock gate and draw 2.699 mW, with 1.516 mW more
in their part of the tree. Of these, ``staging``, ``active_config`` and
``status_hold`` of ``u_config_sync`` (476 bits, 1.740 mW) are loaded only on
a configuration update, and the 236 bits of ``u_papr_sequencer`` draw
0.825 mW. On ``ring_clk`` 203 bits are ungated (0.173 mW). The report of
``make power-breakdown`` lists the top 40 banks, and the clamp revision's
list is the same with ``staging`` and ``active_config`` one bit longer.

SRAM accesses
-------------

Whole workload run, 3,021,703 ``clk`` cycles. Share is enabled cycles over
``clk`` cycles:

=============================  ===========  =========  =====  =======  =========  =======  ====
Macro                          Clock edges  Enabled    Share  Writes   Reads      Repeat   Idle
=============================  ===========  =========  =====  =======  =========  =======  ====
``u_fft_engine.u_bank0``       1,894,199    1,853,228  0.613  929,044  924,184    0        0
``u_fft_engine.u_bank1``       1,894,199    1,853,228  0.613  929,044  924,184    0        0
``u_fft_engine.u_bank2``       1,894,199    1,853,236  0.613  929,048  924,188    0        0
``u_fft_engine.u_bank3``       1,894,199    1,853,236  0.613  929,048  924,188    0        0
``u_twiddle_rom.u_ram``        1,920,514    1,768,923  0.585  512      1,768,411  941,265  0
``u_output_stage.u_buffer_a``  1,894,206    51,931     0.017  40,960   10,971     0        0
``u_output_stage.u_buffer_b``  1,894,206    44,178     0.015  36,864   7,314      0        0
``u_symbol_store.u_ram``       1,907,768    43,520     0.014  23,552   19,968     0        0
``u_cell_interleaver.u_ram``   22,221       352        0.000  146      206        136      0
=============================  ===========  =========  =====  =======  =========  =======  ====

By window, for the two full symbols (windows 1 and 2 each last 1,416,667
cycles, of which the engine runs 868,006):

=============================  ======  =======  =======  =======  =======
Macro                          Window  Enabled  Writes   Reads    Repeat
=============================  ======  =======  =======  =======  =======
``u_fft_engine.u_bank0``       1       850,048  425,088  424,960  0
``u_fft_engine.u_bank0``       2       850,048  425,088  424,960  0
``u_twiddle_rom.u_ram``        1       813,912  0        813,912  447,463
``u_twiddle_rom.u_ram``        2       813,912  0        813,912  447,464
``u_output_stage.u_buffer_a``  1       34,816   34,816   0        0
``u_output_stage.u_buffer_a``  2       3,657    0        3,657    0
``u_symbol_store.u_ram``       1       17,920   9,216    8,704    0
``u_symbol_store.u_ram``       2       17,920   9,216    8,704    0
=============================  ======  =======  =======  =======  =======

Every enabled cycle is a read or a write, because the wrappers drive
``A_WEN`` and ``A_REN`` from the enable and its write select, so no macro
has an idle enabled cycle. The FFT banks are enabled on 98% of their clock
edges and never read an address twice in a row. The twiddle table reads
about once a butterfly (813,912 reads a symbol against the 811,008
butterflies of its 33 transforms), and 53% of its reads repeat the previous
address. The output buffers and the symbol store are enabled on under 3% of
their clock edges, though their clocks run whenever the engine's does. The
``make macro-accesses`` report lists every macro and window.

The shares agree with the duty of ``A_MEN`` in sign-off's activity file
(0.613 for bank 0, 0.585 for the twiddle table, 0.017 and 0.015 for the
output buffers, 0.014 for the symbol store), although that came from the
netlist and this run from the RTL. Sign-off prices a macro's clock pin by
the conditions of its Liberty table. Taking each condition as the product of
the duties of ``A_MEN``, ``A_WEN`` and ``A_REN`` (0.613, 0.307 and 0.306 for
bank 0) gives 0.94 mW of bank 0's 0.997 mW, so in sign-off's figure a
macro's power follows the duty of its enable pins.

Failed checks and what was not checked
--------------------------------------

The breakdown was seen to fail on bad copies of the base run, each exiting
with status 1 (``make power-breakdown`` with ``BUILD`` pointed at the
copy exited 2):

::

    power_breakdown: FAIL: build/bad_run/power/instances.tsv:78453: cannot parse '_053909_\tsg13g2_a22oi_1\t4.557839883290'
    power_breakdown: FAIL: 71245 instances of the layout have no power (['FILLER_0_1000', 'FILLER_0_1008', 'FILLER_0_1016']) and 0 powers name no instance of it ([])
    power_breakdown: FAIL: instances add up to 23.1152 mW, the run's power_mw is 23.0157 mW

These came from a table cut within a line, a table without its filler rows,
and a table with one FFT bank's internal power raised by 10%. The access
count failed with the workload stopped by ``+cycles=200000``
(``macro_accesses: FAIL: the workload run did not end with BENCH PASS``).

Not checked, or known weak:

- No sign-off run was made for this record. The power figures are the
  release run's own.
- The accesses were counted on the base revision's RTL only. The clamp and
  metal-only revisions were not simulated.
- The bank names come from the netlist's register names. A register split
  across lanes (``u_lane0``, ``u_lane1``) stays two banks.
- The enabled fraction of a ``ring_clk`` bank is taken over ``ring_clk``'s
  own rate, not ``clk``'s.

After the recovery
------------------

Three changes took the power down, each from a cause that the breakdown
above shows. The figures are sign-off's ``power_mw`` of trial layouts,
made with ``signoff run --only power`` on each revision's final layout.

=================================================  =========  ===========================
Layout                                             Base mW    Change
=================================================  =========  ===========================
release 1.2.1 and 1.2.2                            23.016
read data loaded after reads, twiddle re-reads     21.932     -1.08 (macros -0.99)
cut (a897a08, 9b2752b on the old synthesis)
clock gates inferred behind the reset synchronizer 16.826     -6.19 (flops -5.88)
(1f80622 alone, ``runs/clock_gating.rst``)
both, with the gate-only spare clusters (24b1879)  15.333     -7.68
=================================================  =========  ===========================

- Synthesis took no enable behind the core's reset synchronizer as a clock
  gate, because the test bypass puts ``rst_n`` (under a delay limit) and
  ``test_mode`` (budgeted on both clocks) before every clear. With both
  lifted in the synthesis script alone, 1,009 gates cover 4,808 register
  bits (118 gates and 588 bits before), the configuration, sequencer and
  status registers among them, and most banks behind the seven RTL gates
  get a second gate.
- Each SRAM wrapper now loads its read data register only in the cycle
  after a read (the macro holds its output until the next read), so
  synthesis gates those 408 bits too.
- The twiddle table skips a read at the address of its last read. On the
  workload it is enabled in 827,658 cycles instead of 1,768,923, with no
  repeated read left (``make macro-accesses`` at 24b1879), and its power
  fell from 1.283 to 0.286 mW. No other macro had an access that no output
  uses: the FFT banks, buffers and store read or write in every enabled
  cycle.

The three revisions of 24b1879 were measured on the base's first routed
layout, before any sign-off of it: 15.333 mW (base), 15.342 mW (clamp) and
15.334 mW (metal-only), all below the goal of 19.5 mW and the aim of 19.4
mW for the base.

Base by class, before (release 1.2.1) and after (24b1879), in mW:

================================  ==============  ==============
Class                             Before          After
================================  ==============  ==============
flip-flops                        10.846 (6,153)  4.473 (6,172)
SRAM macros                       5.691           4.697
clock tree buffers and inverters  4.238 (1,329)   3.307 (2,833)
clock gates                       0.040 (125)     0.681 (1,016)
other logic                       2.122           2.137
hold and delay cells              0.078           0.038
total                             23.016          15.333
================================  ==============  ==============

The tree has more than twice the buffers, most of them small inverters
behind the new gates, and draws 0.93 mW less, since the buffers behind a
gate stop with it. Every leaf of both trees keeps at most seven sinks
(``make clock-report`` at 24b1879: 1,370 leaves with 1 to 7 loads, 827 of
them with five), so the clamp ECO finds a free place on the leaves of its
registers' gates. No clock gate was cloned. The ungated ``clk`` registers
fell from 748 bits (2.70 mW) to 81 bits (0.29 mW).

=====================  ===========  ===========
Unit, flop mW          Before       After
=====================  ===========  ===========
``u_fft_engine``       3.445        3.140
``u_clip_unit``        3.023        0.482
``u_config_sync``      1.863        0.120
``u_tone_mask``        0.909        0.067
``u_papr_sequencer``   0.825        0.329
``u_output_stage``     0.286        0.014
``u_symbol_store``     0.149        0.006
=====================  ===========  ===========

Utilization and spares: the gating removed the enable multiplexers, and the
placed design fell from 52.96% to 50.75% of the rows. 155 spare clusters of
gates alone (about 129 um2 each) bring it to 52.11% (``make
floorplan-check``); the 167 clusters hold 2,199 cells and draw 0.091 mW,
most of it the 26 spare flops of the 12 full clusters (3.73 uW each on the
ungated clock).

Function: the port traces of every bench run of the three revisions equal
release 1.2.1's cycle by cycle (``make trace-runs``, ``make
eco-trace-runs``, ``make metal-trace-runs`` at 24b1879, 22 runs), and the
cycle figures stay at 52,451, 24,675 and 868,006. The two RTL changes cost
the bench 1.4% more instructions per simulated cycle
(``runs/bench_instructions.rst``); no ``clock_gate`` instance was added to
the RTL.

Not yet done at 24b1879: the release run of the three revisions with the
goal ``power_mw`` max 19.5 in force, and a plain ``make signoff`` of the
commit that holds its record.
