Base closure of release 1.2
===========================

Release 1.2's base is release 1.1's RTL, outline, pins and settings with two
changes to the layout flow: the spare pool after global placement
(``runs/spare_pool.rst``) and a hold repair after detailed routing. The
figures below are sign-off's.

Hold after detailed routing
---------------------------

The first layout of release 1.1 read +3.4 ps of hold at sign-off's fast
corner, although repair aimed at 0.1 ns, and only the frozen pins of the
second layout brought it back to +82 ps. The worst path ran into an SRAM
data input, ``u_output_stage.u_buffer_a.u_macro/A_DIN[22]``. Timed on that
layout's routed database under each setting (ns):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Data arrival
     - DIN slew
     - Capture clock
     - Library hold
     - Slack
   * - global-route estimate (the last repair)
     - 1.3369
     - 0.1094
     - 0.8606
     - 0.3275
     - +0.1241
   * - the flow's extraction (vias at a tenth of the LEF's resistance, no
       corner scaling), the flow's own report
     - 1.2129
     - 0.0818
     - 0.8257
     - 0.3497
     - +0.0121
   * - the LEF's via resistances, capacitance times 0.88
     - 1.2705
     - 0.0765
     - 0.8802
     - 0.3546
     - +0.0123
   * - sign-off's SPEF
     - 1.2587
     - 0.0762
     - 0.8768
     - 0.3548
     - +0.0035

The cause is that the last hold repair ran at global route on estimated
wires, and nothing repaired hold after detailed routing. The data net was
estimated at 63.9 fF and extracted at 42.8 fF, so the data arrived 78 ps
earlier, its sharper slew raised the SRAM's hold time by 27 ps, and the
capture clock came 16 ps later: 121 ps lost. The flow's own report after
routing could not show it, because ``setRC.tcl`` gives the cuts a tenth of
the technology LEF's resistance (2 ohm against 20) while sign-off keeps the
LEF's values, and the flow timed both corners on one nominal extraction
while sign-off scales capacitance by 0.88 at the fast corner and 1.12 at the
slow one. On this path the two errors almost cancelled. Loading one corner
or both made no difference once each corner read its own parasitics, and
nothing else in sign-off's timing script (delay calculator, derates, loads,
constraints) changed a figure: sign-off's SPEF read into the layout tool gave
+3.5 ps against sign-off's +3.4.

``flow/route_hold.tcl`` (``make hold``, between ``route`` and ``final``)
therefore extracts with the LEF's via resistances, writes a slow and a fast
copy of the SPEF scaled as sign-off scales them, repairs hold with setup
kept on the nets into the ends under the margin alone (left free, the repair
padded every end near the margin, 635 buffers on the released layout),
pads any end left with a delay cell, legalizes only the changed cells and
routes their nets again. Its extraction still reads nets under 2 fF about
14% heavier than sign-off's, up to 3 ps of hold, so it aims at
``ROUTE_HOLD_MARGIN`` = 0.105 ns. On release 1.1's two layouts it took
sign-off's hold from +3.4 to +99.5 ps and from +82 to +97.5 ps with setup
unchanged, at the 0.1 ns margin it then had.

Closure with the pool
---------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.1
     - 1.2, pool, no hold stage
     - 1.2, pool and hold stage
   * - setup, slow corner (ns)
     - +1.242
     - +1.389
     - +1.389
   * - hold, fast corner (ns)
     - +0.082
     - +0.069
     - +0.101
   * - electrical (slew, load, fanout)
     - pass
     - pass
     - pass
   * - cells changed by the hold stage
     -
     -
     - 54

The pool moved the placement of release 1.1 enough that hold came out at
+69 ps before the stage, which is the chance that the stage removes. The
middle column is sign-off's ``slack`` and ``electrical`` on the layout made
with commit 03ad2d7's flow, the right one the release run of commit 3889f0a
(``runs/release_1_2.rst``), where the stage changed 54 cells and the clamp
and metal-only revisions, made on that database, read +0.101 and +0.102 ns.
