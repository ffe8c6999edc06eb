Trace baseline
==============

The RTL of commit 56a1586 (``TWIDDLE_WIDTH`` = 14) is the RTL of the first
trial netlist, the one taken through global placement. Its hash stands in
``runs/trace_baseline.txt``, which ``make trace-compare`` reads.

Any later restructuring of the FFT engine's stall loop must keep every port
trace cycle-identical to this RTL over the sustained workload. The script
runs both designs side by side on the workload stimulus (two symbols of mode
D with 16 iterations, strobes at mode D's period, a fixed ``iq_ready``
pattern, then a status read through the ring) and compares every output port
on every ``clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - Compared
     - Result
   * - baseline against itself (commit 56a1586)
     - 2,897,985 cycles
     - TRACE PASS
   * - baseline against a copy with one constant of the clip unit changed
       (not committed)
     - difference at cycle 1,439,641 on ``iq_data``
     - TRACE FAIL, as intended

The stall loop was never restructured. Its paths to the banks' address and
enable pins had 3.8 ns to spare at the first placement (first synthesis
record), and the signed-off layouts meet setup with the RTL of this commit
unchanged, so the RTL of the base revision is still the baseline's and
``make trace-compare`` compares it with itself.

The ECO revision is compared with the same baseline (``scripts/trace_compare.py
--design build/eco/design.json``, in ``make eco-checks``). With
``floor_enable`` clear, as in the workload's register set, its traces equal
the baseline's; with chain bit 43 set (``--ring-set 43``) they differ from
the first output sample on.

.. list-table::
   :header-rows: 1

   * - Run (commit acc49c8)
     - Compared
     - Result
   * - patched copy, ``floor_enable`` clear
     - 2,897,985 cycles
     - TRACE PASS
   * - patched copy, ``floor_enable`` set
     - difference at cycle 1,439,641 on ``iq_data``
     - TRACE FAIL, as intended

Release 1.1
-----------

Release 1.1 changes the function on purpose (the standard's frame
structure), so its RTL sets a new baseline: commit 079d414, the RTL of
release 1.1 at its freeze, now in ``runs/trace_baseline.txt``. The stall
loop is unchanged: ``git diff 1436e1c 079d414`` touches only
``carrier_map.sv``, ``symbol_assembler.sv``, ``lagan_pkg.sv`` and the new
``pilot_table.sv``, none of the FFT engine's files (``fft_engine.sv``,
``fft_address.sv``, ``fft_butterfly.sv``, ``fft_pair_order.sv``) or the
sequencer.

The 1.0 and 1.1 traces differ by design. Run on release 1.1's workload
case, whose coder sends the standard's counts, the 1.0 RTL (which expects
147 SDC and 52 FAC cells in mode D) sends no symbol, while the 1.1 RTL sends
its first at cycle 1,439,682. ``cell_ready`` agrees up to there.

.. list-table::
   :header-rows: 1

   * - Run (working tree of release 1.1)
     - Compared
     - Result
   * - against the 1.0 baseline, 56a1586
       (``scripts/trace_compare.py 56a1586``)
     - difference at cycle 1,439,682 on ``iq_valid`` (baseline 0, working
       tree 1) and on ``iq_data``
     - TRACE FAIL, as intended
   * - against the new baseline, 079d414 (``make trace-compare``)
     - 2,898,028 cycles
     - TRACE PASS

