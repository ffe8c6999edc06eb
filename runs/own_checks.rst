Own checks seen to fail
=======================

Each check that the project writes itself was run once on a damaged input,
kept outside the repository, and failed as it should. The damaged copies were
not committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Damaged input
     - Result
   * - trace comparison (``make trace-compare``)
     - the working tree with one constant of the clip unit changed
       (98304 to 98305)
     - ``difference at cycle 1439641 on iq_data``, TRACE FAIL
   * - four-state reset check, RTL
     - ``output_stage`` with the reset of ``iq_valid`` removed
     - 1,523 unknown values, RESET FAIL
   * - four-state reset check, netlist
     - the synthesized netlist with ``RESET_B`` of the ``cell_ready`` flop
       tied high
     - ``cell_ready`` unknown, RESET FAIL
   * - four-state reset check, final netlist
     - the first routed layout, whose scan chains ended on flops without a
       reset (a real fault, since mended in the flow)
     - ``scan_out`` unknown on six chains, RESET FAIL
   * - scan shift (``make scan-shift``)
     - the stitched netlist with the scan inputs of flops 100 and 200 of
       chain 3 swapped
     - 64 of 128 bits wrong, the pattern out after 600 shifts, SCAN FAIL
   * - floorplan check (``make floorplan-check``)
     - the placed DEF with ``u_fft_engine.u_bank2.u_macro`` turned from N to
       FS
     - ``is MX, not R0 in the north row``, fail
   * - flow through placement (``make place``)
     - a constraint naming a port that does not exist; an input without a
       delay; overlapping macros; a grid with vias that could not be placed
     - the SDC read stops; ``check_setup`` reports an unconstrained
       endpoint; macro placement stops; ``check_power_grid`` fails
   * - testbench framing count
     - the framing case expecting two framing errors instead of three
     - BENCH FAIL
   * - new tests for surviving mutants
     - scratch copies of the RTL carrying mutants 94, 104 and 108
     - ``abnormal``, ``framing`` and ``superframe`` fail on them
   * - ECO frozen check (``scripts/eco_frozen.py``, in ``make eco-checks``)
     - the base's final DEF with the interleaver's SRAM moved by 0.48 um and
       one Metal5 supply shape taken out, against the unchanged DEF
     - the SRAM's place and ``1 supply shapes lost`` reported, ECO FROZEN
       FAIL
   * - trace comparison of the ECO revision (``--design
       build/eco/design.json``)
     - the patched copy with ``floor_enable`` set in the workload's register
       set (``--ring-set 43``)
     - ``difference at cycle 1439641 on iq_data``, TRACE FAIL
   * - proofs of reused nets (``scripts/eco_patch.py``)
     - a base net whose signature matched a patched net over 7,168 random
       and biased patterns at two seeds
     - ABC's ``cec`` found them different and the net was not reused (1 of
       125 matches at commit acc49c8)
