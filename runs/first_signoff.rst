First sign-off of the routed layout
===================================

The routed layout of the first pass to GDS (``TWIDDLE_WIDTH`` = 14, the
floorplan with the gap before column 5) was judged twice: once by the
logic, timing, layout and decks groups alone, and once by a whole ``make
signoff`` run. The layout, netlist and GDS were the same in both.

Worst items by class
--------------------

From the sign-off report of the logic, timing, layout and decks run.

.. list-table::
   :header-rows: 1

   * - Class
     - Worst item
   * - setup, ``func``, slow
     - +1.439 ns, ``u_cell_interleaver.u_ram.u_macro/A_DOUT[0]`` to its read
       register (the 2048x64 read path)
   * - hold, ``func``, fast
     - +0.074 ns, ``u_papr_sequencer.send_zero`` to the scan input of a
       bank read register
   * - output ports, slow
     - +2.409 ns setup on ``cell_ready``, +0.237 ns hold on ``ring_out``
       (fast)
   * - port registers
     - 0.141 ns from the mean ``clk`` arrival (limit 0.5), 0.025 ns for
       ``ring_clk``
   * - electrical, slow
     - no pin over; worst slew 0.350 ns of 0.595 at an SRAM data input,
       capacitance 283 fF of 300, fanout 8 of 8
   * - routing, antennas
     - 0 router violations, 0 opens, 0 shorts, 0 antenna faults
   * - DRC, LVS
     - 862 KLayout rules without a marker; LVS clean, macros as black boxes
   * - IR (sources over every strap)
     - 0.043% on VDD, 0.044% on VSS

Misses and their fixes
----------------------

``sdc`` failed on the scan ports, which no ``[[timing.port]]`` entry of the
configuration covered:

::

    input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns
    output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 6 more: no [[timing.port]] gives output_ns

The configuration now gives them the SDC's 5 ns in both modes, and the next
run's ``sdc`` passed.

The whole run then failed ``gatesim``, ``ir`` and ``record``. Gate-level runs
failed from some random starts on every run, for example::

    ERROR framing cycle 2: symbol 0 started without a strobe since the previous symbol

The bench releases both resets for a few cycles before it asserts them, and
from a random state the design raised ``iq_valid`` in those cycles. The bench
now judges the outputs only once ``rst_n`` has been low. Rebuilt by hand from
the sign-off's own netlists, the runs that had failed passed from the same
starts (``framing`` from all ones and seed 3 on the synthesized netlist,
seeds 1 and 2 on the final one; all seven runs from seed 1 on the final
netlist).

``ir`` refused one of the new sources at the chip's TopMetal2 crossings::

    error drop/VSS: power.sources: ['TopMetal1', 1777.58, 258.0] lies on no wire of VSS

A short VSS strap over column 3 does not reach the lowest TopMetal2 row. The
sources are now taken only where a strap reaches the crossing, and ``ir``
passed on its own: 0.045% on VDD and 0.047% on VSS.

``record`` failed because ``runs/signoff.csv`` had no row yet. The next whole
run writes it.

The project's four-state reset check found ``scan_out`` unknown after reset
on six chains of the final netlist, which ended on datapath flops without a
reset. Scan stitching now ends every chain on a flop with a reset, and on a
trial build the reset check and the scan shift both passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - First runs
     - After the fixes
   * - ``sdc``
     - fail (scan ports)
     - pass
   * - ``gatesim``
     - fail from some starts
     - failing starts pass when run by hand
   * - ``ir``
     - pass over every strap, then refused source
     - pass from the crossings, 0.047%
   * - reset check, final netlist
     - ``scan_out`` unknown on six chains
     - pass (trial build)
   * - all other checks
     - pass
     - not rerun until the next whole run
