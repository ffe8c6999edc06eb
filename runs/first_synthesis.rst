First synthesis
===============

The RTL of commit 30799b0 was synthesized flat at the slow corner (1.08 V, 125 C) with the 11.764 ns clock and
``TWIDDLE_WIDTH`` = 16, then floorplanned, scan-swapped and placed through global placement. The figures below
come from these commands, on a clean build::

    make synth              # flat netlist, build/lagan_mod/synth/lagan_mod.v
    make synth-counts       # the same RTL with the units kept as modules, for the table
    make place floorplan-check equivalence early

Cells by unit
-------------

The count by unit comes from ``make synth-counts``, which keeps the units apart. Cells include the macros, and
the area is that of standard cells alone.

======================================  =======  =========  ===============  ======
Unit                                    Cells    Registers  Area (um2)       Macros
======================================  =======  =========  ===============  ======
``cell_input``                              969        229           18,410
``ring_config``                           1,320        490           31,916
``config_sync``                           1,928        588           40,079
``cell_interleaver``                      2,537        528           43,663       1
``symbol_assembler``                      3,060        584           51,485
``symbol_store``                            272         64            4,880       1
``twiddle_rom``                           1,916        247           27,477       1
``fft_engine``                            9,294      1,164          135,452       4
``clip_unit``                            22,499      1,497          271,020
``tone_mask``                             3,947        395           52,422
``papr_sequencer``                        1,048        236           18,735
``output_stage``                            659        193           13,566       2
reset synchronizers, clock gates, top        68          4              880
total, units kept                        49,517      6,219          709,984       9
flat netlist (``make synth``)            49,285      6,219          709,822       9
======================================  =======  =========  ===============  ======

The flat netlist holds 49,276 standard cells against the planned 31,000, which is 59% more, while its area of
0.71 mm2 is under the planned 0.78 mm2. Inverters (6,770) and buffers (3,209) make up a fifth of the count. The
clip unit alone holds 46% of the cells and 0.27 mm2 of area, against about 0.16 mm2 in the plan. The count is
within the ceiling of 62,000 cells. Synthesis kept the 7 clock gates of the RTL and added 118 on 588 register
bits.

Outline and placement
---------------------

The scan swap adds 90,290 um2 to the 6,219 flops. Without the 3,209 buffers of synthesis, which timing-driven
placement removes and rebuilds, the cells come to 770,224 um2, and the outline was derived for 52% of the rows
left free of macros and halos.

=======================================  ==========================
Figure                                   Value
=======================================  ==========================
die                                      3846.72 x 1092.42 um (3.5:1)
rows free of macros and halos            1,488,066 um2
utilization at derivation                51.76%
utilization at placement (check)         51.72%
worst setup slack, ``clk``               +1.428 ns
worst setup slack, ``ring_clk``          +17.593 ns
worst slack, crossings (path delay)      +2.397 ns
worst slack, recovery (asynchronous)     +1.073 ns
WNS / TNS                                0 / 0 ns
``check_setup``                          clean
equivalence (``make equivalence``)       equivalent
=======================================  ==========================

Timing is at the slow corner with placement parasitics after electrical repair, ideal clocks, 5% derates and
0.353 ns of setup uncertainty. The ten worst ``clk`` paths after placement:

======  ===============================================  ===============================================
Slack   Startpoint                                       Endpoint
======  ===============================================  ===============================================
1.428   ``u_clip_unit.u_lane0.sample_delay[8][16]``      ``u_clip_unit.u_lane0.phasor_product_i[31]``
1.493   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[8]``
1.496   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[0]``
1.496   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[4]``
1.496   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[59]``
1.496   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[9]``
1.498   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[5]``
1.499   ``u_output_stage.u_buffer_a.u_macro``            ``u_output_stage.u_buffer_a.read_data[40]``
1.499   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[11]``
1.499   ``u_output_stage.u_buffer_b.u_macro``            ``u_output_stage.u_buffer_b.read_data[7]``
======  ===============================================  ===============================================

The worst slack of all is the recovery check from ``test_mode`` through the reset bypass of ``reset_sync`` to
the clip unit's registers, which the flow times because it leaves ``test_mode`` free. ``repair_design`` leaves
284 capacitance misses, one at every SRAM output. The kit's SRAM Liberty gives ``A_DOUT`` a
``max_capacitance`` of 6.4e-14 in a library whose unit is the picofarad, which no load meets.

The stall loop of the FFT engine is not among them: its paths to the banks' address and enable pins have 3.8 ns
to spare. An earlier placement of the same RTL, with the kit's own copies of the library views and without
``repair_design``, missed by 0.186 ns (TNS 0.337 ns) from ``u_clip_unit.u_lane1.inverse_root[3]`` to
``phasor_product_i[31]``, so the clip unit's product paths move by more than 1 ns between placements.

The clip unit does not fit the column 5 channel. Of its 1,497 registers, 875 are placed in column 5, 342 in
column 4 and 280 in column 3, beside the butterfly.

Not run
-------

Clock tree synthesis, scan stitching, routing, hold and the fast corner were not run. The early sign-off run
passed lock, constrained and exceptions, and failed sdc because no port entry of the sign-off configuration gives
the ports' driver (``sg13g2_buf_4``) and load (10 fF), nor the port budgets in the shift mode. With those
entries added to a copy of the configuration, all four checks passed (SIGNOFF PARTIAL).
