Base revision of release 1.1
============================

The base of release 1.1 is the RTL of commit 079d414 taken first through the
flow of release 1.0 without a change of script or setting: same outline,
macro places, grid, constraints and ``THREADS`` = 8. The whole layout, from
synthesis to the final database, took about five minutes. ``make signoff``
then ran on the working tree of commit 43e8758 (RTL, constraints and flow as
079d414), with an empty ``build/signoff``. Two changes of the flow followed
it, both below: the pins are now frozen where release 1.0 placed them, and
load repair keeps 30% of the limit in hand. The release run
(``runs/release_1_1.rst``) signed off the result.

Floorplan and routing
---------------------

The placed design's utilization rose from 52.08% to 52.74% of the
1,462,766 um2 that cells can use (``runs/frame_structure_area.rst``), inside
the band of 52 +- 1%. Global routing ended with no overflow (26 tracks
after its first pass, cleared by its extra iterations, where release 1.0
had 6), and the detailed router finished with no violation.

First sign-off
--------------

``signoff run signoff/lagan_mod.toml`` passed every check but ``record``::

    PASS  slack        39 of 39 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 1823 s
    PASS  lvs          13 of 13 items passed, 1866 s
    PASS  ir           2 of 2 items passed, 1907 s
    PASS  drc          3 of 3 items passed, 2781 s
    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 4834, recorded as 4962 (within 0.02)
            fail setup_slack_ns: 0.77523, recorded as 1.2572 (within 0.235)
            fail synth_cells: 49988, recorded as 48811 (within 976)
    SIGNOFF FAIL lagan_mod (not signed off): 29 passed; failed: record

``record`` compares with release 1.0's figures in ``runs/signoff.csv``. The
cell count and the endpoints without a budget follow from the new logic,
and the release run records the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.1, first sign-off
     - 1.1, release run
   * - synthesized cells
     - 48,811
     - 49,988
     - 49,988
   * - cell area (um2)
     - 851,170
     - 866,998
     - 864,228
   * - setup slack, slow corner (ns)
     - +1.257
     - +0.775
     - +1.242
   * - hold slack, fast corner (ns)
     - +0.046
     - +0.003
     - +0.082
   * - power, sustained workload (mW)
     - 22.5
     - 22.8
     - 22.8
   * - static IR drop
     - 0.047%
     - 0.075%
     - 0.051%
   * - lines and branches covered
     - 99.5%, 99.0%
     - 98.5%, 97.4%
     - 98.7%, 97.8%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20

In the first sign-off the worst setup path was an SRAM read, from output
buffer B to its read register (+0.775 ns); the paths into the clip unit's output registers
are in ``runs/eco_1_1.rst``. The worst hold path ran from the FFT engine's
clip sample register through a delay cell to output buffer A's data input,
+3.4 ps at the fast corner (``hold_slack_func_fast_1p32V_m40C_ns``
0.003369), on top of the specification's 50 ps of hold uncertainty. The
flow's own estimate after detailed routing had it at +12 ps against the
0.1 ns that hold repair aims for, so repair left it short of its margin
there. With the frozen pins below, hold came back to +0.082 ns.

Failures and fixes
------------------

- The pins had moved. The pin placer places the ports from the netlist, and
  release 1.0 never froze its result, so the new logic moved them: the LEF
  views of the two releases differed in 70 pin shapes (the coder's
  ``cell_data`` pins, for example, from x = 3137.66 um to 3246.14 um), and
  the block would no longer have dropped into release 1.0's place.
  ``scripts/freeze_pins.py`` wrote every signal pin of release 1.0's final
  DEF as ``place_pin`` commands into ``flow/lagan_mod.pins.tcl``, which the
  floorplan now sources in place of the interface constraints. The final
  DEF's PINS section is then identical to release 1.0's.
- With the frozen pins, sign-off's ``electrical`` check failed on one net:
  the noise register of clip lane 1, bit 10, drives the bank write
  multiplexers of the FFT engine, and after detailed routing its load was
  334.7 fF at the slow corner against the limit of 300 fF. Load repair on
  global routes had kept 20% in hand (``CAP_MARGIN``), so it had estimated
  the net under 240 fF. With 30% the net is buffered, and ``electrical``
  passes (19 of 19). Setup rose to +1.242 ns and hold to +0.082 ns, since
  the pins and their paths are those that the flow was closed on in
  release 1.0.

- The project's reset check failed after sign-off: its harness still took
  release 1.0's 1,402 workload cells, which no longer frame a symbol, so
  ``iq_valid`` never rose ('outputs unknown or not exercised'). The script
  now passes the case's own cell count, and RTL and netlist pass.
- Mutant 6 survived: carrier bit 6 stuck at 0 in mode C's FAC pattern
  (``carrier_map.sv``), which makes carrier 65 of symbol 7 a FAC cell. The
  ``modes`` run stopped mode C at symbol 3, so it could not see it. Mode C
  now runs eight symbols there, and the run fails on the mutant (symbol 31,
  mode C's eighth) and passes on the RTL (``runs/mutants.rst``).
- The trace comparison then ran against the new baseline
  (``runs/trace_baseline.rst``).

The other project checks passed: scan shift through all nine chains, the
floorplan check, the clock report (port registers within +-0.084 ns of the
mean at the slow corner, against 0.5 ns) and the trace comparison.
