98.304 MHz speed grade: first layout and closure
================================================

The grade ``lagan_mod_98m`` is the base's RTL laid out again with ``clk`` at
10.172 ns and 0.353 ns of setup uncertainty, the least that the
specification's limits allow (the SDC's 3% rule would give 0.306 ns). It
keeps the base's outline, pins, macros and their columns, power grid, spare
plan, scan plan and flow, in its own folder ``build/lagan_mod_98m``
(``make GRADE=98m ...``, settings in ``flow/lagan_mod_98m.mk``). Its flow
constraints are ``flow/lagan_mod_98m.sdc``, its sign-off modes
``flow/lagan_mod_98m.func.sdc`` and ``flow/lagan_mod_98m.shift.sdc``. Shift
mode is the base's, 50 ns on both clocks.

Slack by path class comes from ``make path-classes`` (``scripts/path_classes.tcl``),
which takes every endpoint's worst path up to a bound (4.0 ns here), sorts
it into a class by its start and end, and prints the worst path of each
class. Placement is timed with ideal clocks, the tree stage with placement
parasitics, global routing with its own estimate, and the routed layout with
parasitics extracted as sign-off extracts (the technology LEF's cut
resistances, capacitance scaled by 1.12 at the slow corner).

First layout
------------

The first layout differs from the base only in the SDC's period and
uncertainty::

    make GRADE=98m BUILD=build/lagan_mod_98m_first RESET_TREE_SYNCHRONIZERS= CAPTURE_SKEW_WRAPPERS= \
        build/lagan_mod_98m_first/8_hold.odb
    make GRADE=98m BUILD=build/lagan_mod_98m_first RESET_TREE_SYNCHRONIZERS= CAPTURE_SKEW_WRAPPERS= \
        path-classes CLASS_STAGE=4_place CLASS_SLACK_MAX=4.0      # then 6_cts, 7_groute, 8_hold

Worst setup (recovery) slack at the slow corner, in ns, with the failing
endpoints in brackets. A dash means no path within 4.0 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ideal clocks)
     - After the tree
     - Global route
     - Routed, after hold repair
   * - SRAM reads into ``read_data`` (all nine macros; the failing ends
       are the three 2048x64 macros')
     - -0.102 (186)
     - -0.082 (133)
     - -0.073 (78)
     - -0.055 (66)
   * - paths out of ``read_data``
     - \-
     - \-
     - \-
     - \-
   * - clip unit products (``phasor_product_*``)
     - +0.722
     - +0.322
     - +0.528
     - +0.384
   * - recovery into clears
     - +0.077
     - +0.728
     - +0.987
     - +0.919
   * - clock gate enables
     - +1.922
     - +1.947
     - +1.993
     - +1.715
   * - port paths
     - +0.314
     - +0.472
     - +1.105
     - +0.983
   * - stall loop (read addresses, hazard compare, stall, bank enables)
     - +3.606
     - +3.478
     - \-
     - \-
   * - crossings under ``set_max_delay`` (test controls at ``ring_clk``)
     - +0.667
     - +0.131
     - +0.998
     - +0.919
   * - other register paths
     - +0.908
     - +0.242
     - +0.980
     - +0.973

Hold at the fast corner was at least +0.106 ns in every class after the
repair. Only the SRAM reads failed. The worst, after routing::

    2.078 ^ u_output_stage.u_buffer_a.u_macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
   11.574 ^ u_output_stage.u_buffer_a.u_macro/A_DOUT[0]                       9.496
   11.718 ^ u_output_stage.u_buffer_a.read_data[0]$_DFFE_PP_/D
   12.046 ^ clockgate$_27/GCLK (sg13g2_slgcp_1)
   12.178 ^ u_output_stage.u_buffer_a.read_data[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
           -0.353 clock uncertainty, +0.170 reconvergence, -0.332 library setup
   -0.055  slack (VIOLATED)

The macro's access at the slow corner with the late derate, the register's
setup and the uncertainty take 10.18 ns of the 10.172 ns period. With the
reconvergence credit the capture clock reaches the register 0.098 ns after
the macro's clock pin, which does not cover the 0.144 ns of buffer and wire
from the macro's output. No
layout of the data path closes that. The 188 registers are the three
wrappers' ``read_data`` bits: 64, 64 and 60 (the interleaver reads ten
6-bit fields of its word, and synthesis drops the other four bits). Paths
out of these registers had more than 4 ns of slack at placement and at every
later stage, so the capture clock can move.

The clip unit's products met at every stage: the plan's estimate of about
-0.44 ns at placement came from the base's placement slack less the
period's 1.59 ns, while this placement, timed at the new period, put them at
+0.722 ns. They need no change.

Fixes
-----

Capture skew on the SRAM reads (``flow/capture_skew.tcl``, settings
``CAPTURE_SKEW_WRAPPERS`` and ``CAPTURE_SKEW_CELL``). After the tree is
built and before timing repair, each leaf net that clocks the 188 registers
(52 leaves, only these registers on them) gets buffers in front of them.
Three settings were tried, each through routing:

.. list-table::
   :header-rows: 1

   * - Capture buffers
     - SRAM reads, after the tree
     - SRAM reads, routed
     - Recovery, routed
   * - none (first layout)
     - -0.082
     - -0.055
     - +0.919
   * - one ``sg13g2_buf_2``
     - +0.009
     - +0.017
     - -0.092
   * - one ``sg13g2_buf_1``, with the reset tree
     - +0.018
     - +0.023
     - +0.999
   * - two ``sg13g2_buf_1``, with the reset tree (taken)
     - +0.099
     - +0.136
     - +0.969

One buffer moved the capture clock by about 0.11 ns and left 17 to 23 ps.
Two ``sg13g2_buf_1`` move it by 0.18 ns (0.085 and 0.117 ns at the slow
corner), more than the 0.15 ns planned, which paths with over 4 ns to spare
can give. The read is still captured in the next cycle, so no multicycle
path is set. The routed path::

   11.710 ^ u_output_stage.u_buffer_a.read_data[0]$_DFFE_PP_/D
   12.240 ^ capture_skew11469/X (sg13g2_buf_1)
   12.356 ^ capture_skew11471/X (sg13g2_buf_1)
   12.357 ^ u_output_stage.u_buffer_a.read_data[0]$_DFFE_PP_/CLK
    0.136  slack (MET)

Reset tree (``flow/reset_tree.tcl``, settings ``RESET_TREE_SYNCHRONIZERS``,
``RESET_TREE_FANOUT`` and ``RESET_TREE_CELLS``). With one ``sg13g2_buf_2``
of capture skew the layout changed enough that recovery from ``test_mode``
into the core's clears missed by 0.092 ns after routing. Repair had strung
the fan-out of the synchronizer's multiplexer (``_41507_``, after
``u_core_reset``) as a chain of 21 buffers, 4.1 ns from the multiplexer to
the farthest clear::

    6.211 ^ _41507_/X (sg13g2_mux2_1)
    6.388 ^ rebuffer7385/X (sg13g2_buf_4)
    ...   (18 more buffers of sizes 2 to 8)
   10.005 ^ rebuffer7566/X (sg13g2_buf_2)
   10.009 ^ u_output_stage.iq_data[5]$_DFFE_PP0P_/RESET_B
           10.172 max_delay, -0.255 recovery
   -0.092  slack (VIOLATED)

Sign-off holds ``test_mode`` in both modes, so only the flow times this
path. The stage now takes the 255 repair buffers out and clusters the
1,238 loads by place into groups of at most eight, each behind one buffer at
its centre, level by level (``sg13g2_buf_4`` at the leaves, then
``sg13g2_buf_8`` and ``sg13g2_buf_16``): 292 buffers on three levels. The
routed recovery from ``test_mode`` is +0.969 ns, and sign-off's recovery
from the synchronizers passed.

Other classes were not changed: clock gate enables, port paths and the stall
loop kept over 0.9 ns after routing in every run. The stall loop (next read
address, hazard compare, stall register, the four banks' enables) is the
base's RTL and keeps its one-cycle stall; its worst path had 3.4 ns or more
wherever it came within the 4 ns bound.

Result
------

Slack by class of the taken layout (``make GRADE=98m path-classes
CLASS_STAGE=... CLASS_SLACK_MAX=4.0``), in ns. The summaries of every class
report, setup and hold, are in ``runs/grade_98m_classes.txt``.

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - Global route
     - Routed
   * - SRAM reads into ``read_data``
     - +0.099
     - +0.125
     - +0.136
   * - paths out of ``read_data``
     - \-
     - \-
     - \-
   * - clip unit products
     - +0.486
     - +0.519
     - +0.476
   * - recovery into clears
     - +0.809
     - +1.144
     - +0.969
   * - clock gate enables
     - +1.878
     - +1.819
     - +1.678
   * - port paths
     - +1.013
     - +1.132
     - +1.125
   * - stall loop
     - +3.568
     - \-
     - \-
   * - other register paths
     - +0.861
     - +0.343
     - +0.318

The registers on port paths stay inside sign-off's window: the clock report
of the routed layout puts the latest, the first register of scan chain 7
(``u_output_stage.u_buffer_b.read_data[17]``, behind the capture skew), at
+0.297 ns from the mean arrival at the slow corner, against 0.5 ns.

Seen failing: the period goal
-----------------------------

The grade's goal on ``period_clk_ns`` (at most 10.172 ns) was run once on a
scratch copy of the project whose ``lagan_mod_98m`` configuration named the
85 MHz ``func`` constraints (``flow/lagan_mod.func.sdc``), with
``signoff run signoff/lagan_mod_98m.toml --only timing,goals``::

    FAIL  sdc          20 of 21 items passed, 202 s
            fail target/clk: 11.764 ns (at most 10.172), the shortest period of any mode, against the design's target_ns
    FAIL  goals        0 of 4 items passed, 0 s
            fail period_clk_ns: 11.764 (at most 10.172)

The other three goals had no figure in that partial run.
