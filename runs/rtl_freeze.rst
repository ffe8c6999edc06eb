RTL freeze
==========

The RTL is frozen at commit 56a1586, the RTL of the first trial netlist and
the baseline of the trace comparison. Nothing under ``rtl/`` has changed since.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and a change to the FFT engine's stall loop must also pass the
trace comparison.

The first full pass called for no RTL change. Its routed layout met setup by
1.439 ns at the slow corner and hold by 0.074 ns at the fast corner, and every
sign-off check that failed did so for a reason outside the RTL: a missing
port budget in the configuration, the bench judging outputs before the first
reset, an IR source off its strap, and scan chains ending on flops without a
reset. The record of that pass gives the details.

The outline was derived from the synthesized area of the frozen RTL and is
kept in ``flow/lagan_mod.outline.tcl``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area after the scan swap, synthesis buffers left out
     - 761,867 um2
   * - rows left free of macros, halos and the column 5 gap
     - 1,462,766 um2
   * - utilization
     - 52.08%
   * - die
     - 3926.88 x 1065.96 um (3.68:1)
