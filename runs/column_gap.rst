Column gap before column 5
==========================

The first global route of the scanned and clocked layout (``TWIDDLE_WIDTH`` = 14, outline 3846.72 x 1084.86 um)
used the layer adjustments that had halved detailed routing on other IHP blocks (0.65 on Metal2, 0.5 on
Metal3, 0.15 above). It ended with 1,288 tracks of overflow on 409 gcell edges, each of which still had free
tracks beyond the adjusted capacity, and its tightest gcell, at (3009.6, 590.4) um, asked for 135% of what
detailed routing can fill. Nearly all of the overflow was vertical, at x = 3000 to 3100 um and y = 400 to
650 um, with a smaller patch along the east edge of output buffer B. Output buffer A stands in the south row of
column 4 (MX), so its pins face the column 4 channel at y = 630 um, while the output stage and most of the clip
unit sit in the column 5 channel below buffer B, whose north-row outline starts at y = 454 um. The two macros
overlap in height, and the only way up from the column 5 channel to buffer A's pins and to the clip unit's cells
in column 4 was the 20 um halo between the buffers, with 41 tracks on each vertical layer.

Lighter adjustments left 658 tracks of overflow at 0.4, 0.3 and 0.1, and 13 tracks at 0.1 on Metal2 alone. With
none the route had no overflow, and a trial detailed route finished clean in 11 s, so the gap could be routed.
Timing on the global routes showed the cost of the detours: 85 nets over the 2.51 ns slew limit (up to
3.32 ns), a clip unit net from (3083, 378) to (2731, 654) carrying 0.24 pF behind a ``buf_1`` (1.13 ns), and a
branch of the output buffers' clock tree climbing through the gap with 0.33 ns on one stage, which raised the
skew of ``clk`` from 0.08 to 0.39 ns and left a hold miss of 0.174 ns at buffer B's data input.

Fix
---

An 80 um gap now stands before column 5 (``COLUMN_GAPS``), which gives rows and about 165 more tracks on each
vertical layer between the two channels. The wider core would have left the rows at 50.06%, since the outline
script counted the two FFT banks side by side in column 2 as stacked and so held the core at 284 rows at least.
It now counts macros side by side in one row once, and the outline came back to 52%. The layer adjustments were
set to zero: even with the gap the notes' adjustments left 1,032 tracks of overflow, nearly all of it vertical
at x = 3000 to 3250 um, while the router routed the full capacity clean in seconds.

=====================================  ===============================  ===============================
Figure                                 Without the gap                  With the gap
=====================================  ===============================  ===============================
outline (um)                           3846.72 x 1084.86 (3.55:1)       3926.88 x 1065.96 (3.68:1)
utilization at derivation              52.21%                           52.08%
overflow, notes' adjustments           1,288 tracks on 409 edges        1,032 tracks on 520 edges
overflow, no adjustment                0                                0
tightest gcell                         124%, at the gap                 116%, at the gap
die above 100%                         0.4%                             0.2%
global route demand                    435,842 tracks                   388,083 tracks
nets over the slew limit               85                               0
``clk`` skew, slow, global routes      0.388 ns                         0.242 ns
setup, slow, global routes             +1.288 ns                        +1.460 ns
=====================================  ===============================  ===============================

Both columns count the SRAM outputs' 280 capacitance misses out, which come from the kit's Liberty (a limit of
6.4e-14 in a library whose unit is the picofarad) and which sign-off does not count. The figures with the gap
come from the run before inverters joined the tree's cell list (``runs/clock_tree.rst``).

Not checked
-----------

The specification's floorplan table and outline figures still give the earlier outline. Output buffers turned
back to back (R90 and R270), the plan's fallback, were not tried.
