First pass to GDS
=================

The first complete layout of ``TWIDDLE_WIDTH`` = 14, on the floorplan with the gap before column 5
(``runs/column_gap.rst``) and the tree built from the ports (``runs/clock_tree.rst``). Every stage runs from
``make final views``, and each writes a database and a DEF under ``build/lagan_mod``::

    make place          # synthesis, outline, floorplan, grid, global placement
    make scan           # 5_scan: chains stitched by placement, port buffers
    make cts            # 6_cts: clock trees, setup and hold repair at both corners
    make groute         # 7_groute: global routing, limits, setup and hold, antenna diodes
    make route          # 8_route: detailed routing
    make final          # final/: filler, database, DEF, netlist, GDS, final.png
    make views          # views/: GDS, LEF, netlist, SDC by mode, Liberty and SPEF by corner
    make clock-report CLOCK_REPORT_STAGE=8_route

Stages
------

Scan stitching cuts the flops of each clock into chains along stripes 40 um wide, west to east and alternately
up and down: eight chains of 699 or 700 flops on ``clk`` and one of 594 on ``ring_clk``. No chain ends on a
synchronizer's first stage. The order is written to ``build/lagan_mod/scan_chains.txt``, one line a chain, each
flop marked ``:Q`` because every flop shifts its predecessor's Q unchanged. A walk of the stitched database from
each ``scan_in`` port found every chain in that order and ending at its ``scan_out`` port. Port buffers went in
at the same stage (26 inputs, 44 outputs).

Setup and hold are repaired at the slow and fast corners together, with a hold margin of 0.1 ns for the SRAM
inputs. The tree stage added 1,517 hold buffers and global routing 297 more. Of the 1,814, most stand in chains
in front of SRAM inputs: the last buffer of a chain drives 206 ``A_DIN`` and 42 ``A_ADDR`` pins, against 86 flop
and logic pins. Global routing then repaired slew and load with 20% in hand (362 buffers), because the first
sign-off check found nine pins of tie and reset nets over the slew limit at the slow corner with the largest
wire capacitance (2.637 ns against 2.507). Detailed routing ended with no violation and no antenna fault.

========================  ==============  ==============  ==============  ==============
Stage                     setup, slow     hold, fast      overflow        DRC
========================  ==============  ==============  ==============  ==============
6_cts (placement est.)    +1.409          +0.100          -               -
7_groute (global routes)  +1.418          +0.100          0               -
8_route (extracted)       +1.444          +0.092          -               0
sign-off                  +1.439          +0.074          -               0
========================  ==============  ==============  ==============  ==============

Slack is in ns on ``clk``, the worst group. TNS is zero at every stage and corner, for setup and hold. The
flow's extraction uses nominal wires at both corners, and sign-off's slow and fast corners their largest and
smallest, which the 0.1 ns hold margin covers. The worst setup path at sign-off ends at a register of the
interleaver's read data, and the worst hold check is the scan input of a register of FFT bank 3's read data in
the fast corner, in both modes.

The final layout holds 57,342 standard cells (861,704 um2, 58.9% of the rows) and 70,501 fillers without decap.
Detailed routing laid 2.82 m of wire and 420,801 vias.

Sign-off
--------

``signoff run signoff/lagan_mod.toml --only slack,electrical,clocks,placement,routing,antenna,grid`` on the final
DEF::

    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=8.617e+05 wire_length_um=2.8173e+06 period_ns=11.764 setup_slack_ns=1.4389
             hold_slack_ns=0.073535

The same check on the layout before the slew margin failed electrical on nine pins in each mode and passed the
rest.

The logic, timing, layout and deck groups then ran once on the same files
(``--only logic,timing,layout,decks``). All passed but ``sdc``::

    PASS  drc          3 of 3 items passed, 2058 s
    PASS  lvs          13 of 13 items passed, 1010 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    FAIL  sdc          17 of 21 items passed
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 6 more: no [[timing.port]] gives input_ns
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 6 more: no [[timing.port]] gives output_ns
    SIGNOFF FAIL lagan_mod (not signed off): 21 passed; failed: sdc

========================================  ================
Figure                                    Sign-off
========================================  ================
setup slack, func, slow                   +1.439 ns
hold slack, func and shift, fast          +0.074 ns
``clk`` mean arrival, slow                1.931 ns
clock skew                                0.282 ns
port-register skew                        0.141 ns
clock slew, typical                       52 ps
power, sustained workload                 22.56 mW
static IR drop                            0.044%
DRC markers, router violations            0, 0
========================================  ================

The ``sdc`` failure lies in the sign-off configuration, which gives no budget for the scan ports in either mode.
The IR drop was read with the supply fed at all 105 TopMetal1 pin shapes, since the configuration names no
sources.

Not checked
-----------

The function group (bench, gate simulation, coverage, mutants) was not run here. The scan shift simulation and
the ECO's use of the free leaf places were not exercised. The SRAM output pins keep their 280 capacitance misses
in the flow's own reports (see ``runs/column_gap.rst``).
