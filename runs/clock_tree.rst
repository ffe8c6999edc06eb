Clock tree
==========

The plan carries ``clk`` on Metal5 to column 3 and feeds a balanced spine from there (the specification,
Floorplan and clocking), so that the coder registers at the west end and the converter and strobe registers at
the east end see the same insertion delay (design review B2). The tree builder can only be steered, so four
ways of building the tree were tried on the same scanned placement (``TWIDDLE_WIDTH`` = 14, before the column
gap of ``runs/column_gap.rst``), all with leaves of seven sinks and a skew limit of 150 ps. They were judged by
the sign-off's port-register window: registers on port paths within 3% of the period or 500 ps of the mean
arrival, at every corner. The figures come from ``make clock-report`` on placement parasitics.

======================================================  ===========  =====  =====================  ==========
Tree                                                    slow (ns)    skew   port registers (ns)    fast skew
======================================================  ===========  =====  =====================  ==========
builder from the port                                   1.59 - 1.64  0.050  -0.020 / +0.020        0.108
root buffer placed at column 3, free                    2.10 - 2.19  0.092  -0.044 / +0.040        0.126
own trunk fixed at columns 1 to 3, builder below it     2.10 - 2.22  0.121  -0.058 / +0.036        0.106
own trunk, builder on the root and every gated net      2.04 - 3.32  1.276  -0.964 / +0.292        0.718
======================================================  ===========  =====  =====================  ==========

The builder took the free root buffer out and built from the port again, with more levels and leaves of four
sinks. With the trunk held in place the tree came out 0.55 ns later and twice as skewed. Building only on the
listed nets leaves the branches behind the clock gates unbalanced, and the output stage's registers then fall
outside the window. Left to itself, the builder already runs three inverters about 1.1 mm east before the first
branch, so its root lies near the west end of column 2 and the tree is fed from the middle of the sinks' mass.
The flow therefore builds each clock from its own port with ``-max_skew``, and the trunk to column 3 was given
up: the window holds with a tenth of its width used, and the insertion delay stays within the 2.5 ns planned.
The tree's upper levels are routed on Metal4 and Metal5.

On the final floorplan the builder first kept to buffers alone, which put ``clk`` at 2.54 to 2.61 ns at the slow
corner. With inverters in its cell list (``CTS_BUF_LIST``) it came to 1.89 to 1.97 ns. After routing, on
extracted parasitics:

=========  =======  =====================  =====  ========================
Clock      Corner   insertion (ns)         skew   port registers from mean
=========  =======  =====================  =====  ========================
clk        slow     1.656 / 1.779 / 1.926  0.270  -0.097 / +0.138 (113)
clk        fast     0.759 / 0.807 / 0.885  0.126  -0.034 / +0.078
ring_clk   slow     0.913 / 0.941 / 0.956  0.043  -0.028 / +0.014 (101)
ring_clk   fast     0.405 / 0.416 / 0.425  0.020  -0.010 / +0.009
=========  =======  =====================  =====  ========================

Insertion delay is given as minimum, mean and maximum over the registers. The macros' clock pins lie within the
registers' range. Sign-off's clocks check passed (16 of 16 items).

Free leaf places
----------------

Every leaf carries at most seven sinks (``CTS_CLUSTER_SIZE``), so each has a free place under the fanout limit
of 8 for the flops that the ECO adds (design review L5). Of the 933 leaves, 413 drive registers of
``ring_config``, ``config_sync`` or ``clip_unit``: 325 of them have one free place, 9 two, 77 three and 2 four.

Not checked
-----------

The trunk was not tried with a spine of fixed buffers into each column, which would need the gated branches
balanced by hand. The clock report reads its own trace of the port paths with the test controls held as in the
functional mode; sign-off's list of port registers may differ.
