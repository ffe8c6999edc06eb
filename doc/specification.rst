Lagan-MOD specification
=======================

Lagan-MOD is the OFDM modulator of a single-program DRM30 exciter for
medium-wave and shortwave transmitters. It accepts constellation cells from
the channel coder, interleaves the MSC cells over five multiplex frames, maps
every cell and inserts the reference pilots, and then reduces the peak power
of each OFDM symbol by iterative clipping with tone reservation and active
constellation extension. Each finished symbol leaves with its cyclic prefix
as a 16-bit I/Q stream towards the converter, starting at the symbol strobe
after its own.

The block ``lagan_mod`` is one flat level in IHP SG13G2 with a core clock of
85 MHz, about 49,000 standard cells and nine single-port SRAM macros. Ports
and ring registers are listed in the interface description; this document
gives the function, the number formats, the memory maps and the physical plan.
The reference model in ``model/`` follows this document bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 11.764 ns (85 MHz); 10.172 ns in the 98.304 MHz grade; 50 ns in scan
       shift
     - every unit except the ring
   * - ``ring_clk``
     - 50 ns (20 MHz)
     - ``ring_config`` and the ring side of ``config_sync``

The two clocks are asynchronous. ``rst_n`` resets the ``clk`` domain and
``ring_rst_n`` the ring domain. Both are asserted asynchronously and released
through a two-stage synchronizer in their own domain. With ``test_mode`` high
the synchronizers pass the pins straight through, so scan controls both
resets.

A core reset alone clears the datapath, the sequencer, the status counters and
the interleaver's slot tags, lowers ``cell_ready`` and ``iq_valid``, and
refills the twiddle table. The ring registers keep their contents. After the
release the ring sends its current register set again, and ``cell_ready``
stays low until that set has arrived in the core. No symbol starts before the
set has arrived and the twiddle table is full.

A ring reset alone returns every ring register to its reset value. The core
keeps its active set until the ring, after its reset ends, sends the reset
values like any update. The core therefore only ever uses a complete set.

Configuration
-------------

A register set holds the fields below. The ring register map (bit positions,
reset values) is in the interface description.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - mode
     - 2
     - robustness mode A (0) to D (3)
   * - occupancy
     - 2
     - spectrum occupancy 0 to 3 (4.5, 5, 9, 10 kHz)
   * - msc_qam
     - 1
     - MSC constellation, 0 for 16-QAM, 1 for 64-QAM
   * - sdc_qam
     - 1
     - SDC constellation, 0 for 4-QAM, 1 for 16-QAM
   * - iterations
     - 5
     - peak-reduction iterations per symbol, values above 16 act as 16
   * - floor_enable
     - 1
     - minimum-envelope clamp in the ECO revision; reserved in the base and
       metal-only revisions (shift flop only, no function)
   * - mute
     - 1
     - output mute in the metal-only revision; reserved in the base and ECO
       revisions (shift flop only, no function)
   * - threshold
     - 15
     - clip threshold T in output LSB
   * - step
     - 16
     - correction step, mu = step / 65536
   * - tone_count
     - 5
     - reserved tones in use, values above 16 act as 16
   * - tone[0..15]
     - 9 each
     - reserved tone carrier index k, two's complement (-256 to 255)

Mode, occupancy and the two constellations form the frame format. A new frame
format applies from the next super frame that starts at the coder port. The
other fields apply from the next symbol assembled, except when the active set's
frame format differs from that of the super frame being assembled: the symbols
of that super frame then use the fields of the set that was active when the
super frame started at the coder port. All fields of one set therefore change
at the same symbol, and a change never splits a symbol. The mute is the
exception. It acts on the symbols leaving rather than on those assembled, and
applies as soon as its set is active (Output mute).

Modes C and D are defined by DRM30 for 10 kHz only. In those modes every
occupancy value acts as occupancy 3.

Frame structure
---------------

Every mode runs a 4096-point transform at its own sample rate, 4096 / Tu. The
converter resamples. The guard interval is rounded to whole samples because
4096 Tg / Tu is not an integer in modes A, C and D.

.. list-table::
   :header-rows: 1

   * - Mode
     - Tu (ms)
     - Guard Ng (samples)
     - Symbol (samples)
     - Symbols per frame Ns
     - Nominal symbol period (clk cycles)
   * - A
     - 24
     - 455
     - 4551
     - 15
     - 2,266,667
   * - B
     - 21 1/3
     - 1024
     - 5120
     - 15
     - 2,266,667
   * - C
     - 14 2/3
     - 1489
     - 5585
     - 20
     - 1,700,000
   * - D
     - 9 1/3
     - 3218
     - 7314
     - 24
     - 1,416,667

A transmission frame has Ns symbols, numbered s = 0 to Ns-1. A super frame
has three transmission frames, numbered f = 0 to 2.

Carrier map
~~~~~~~~~~~

The carrier map is the frame structure of Digital Radio Mondiale (DRM);
System Specification, ETSI ES 201 980, clause 8.4 (pilot cells) and clause
8.5 (FAC, SDC and MSC cells). The standard's figures are typed into the
tables of this section, which specify the carrier map of
``symbol_assembler`` and of ``model/tables.py``.

A carrier index k names bin k mod 4096 of the transform. The used carriers
of a mode and occupancy run from kmin to kmax, less the DC carriers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Occupancy 0
     - 1
     - 2
     - 3
     - DC carriers
   * - A
     - 2 to 102
     - 2 to 114
     - -102 to 102
     - -114 to 114
     - -1, 0, 1
   * - B
     - 1 to 91
     - 1 to 103
     - -91 to 91
     - -103 to 103
     - 0
   * - C
     - -69 to 69
     - -69 to 69
     - -69 to 69
     - -69 to 69
     - 0
   * - D
     - -44 to 44
     - -44 to 44
     - -44 to 44
     - -44 to 44
     - 0

Each cell of symbol s, carrier k, takes the first class that applies:

1. Unused: outside kmin to kmax, or a DC carrier. An unused carrier is never
   a pilot or a data cell, even where a table or the gain pattern below names
   it. Mode D's gain pattern reaches k = 0, for example.
2. Frequency reference, in every symbol, at the three carriers of the mode's
   frequency reference table. There are none at negative k.
3. Time reference, in symbol 0, at the carriers of the mode's time reference
   table.
4. Gain reference, where k = k0 + x (s mod y) + x y p for an integer p.
5. FAC, at the 65 positions of the mode's FAC table.
6. SDC, in transmission frame 0 of a super frame, at the remaining cells of
   symbols 0 and 1 (A, B) or 0 to 2 (C, D).
7. MSC, at every remaining cell.

Classes 2 to 4 are the pilots. A gain position that falls on a frequency or
time reference takes that reference's phase and power. The time reference
table repeats the three frequency references with their phases.

Pilots
^^^^^^

A pilot is the cell a exp(j 2 pi phase / 1024), with the phase in units of
1/1024 of a cycle and the power a^2 relative to the average power of a data
cell. Every pilot has power 2 except a gain reference on one of the boosted
carriers, which has power 4.

.. list-table::
   :header-rows: 1

   * - Mode
     - Frequency references (k: phase)
   * - A
     - 18: 205, 54: 836, 72: 215
   * - B
     - 16: 331, 48: 651, 64: 555
   * - C
     - 11: 214, 33: 392, 44: 242
   * - D
     - 7: 788, 21: 1014, 28: 332

In mode D the phase of k = 7 and of k = 21 is increased by 512 (mod 1024) in
odd symbols. k = 28 keeps its phase in every symbol.

.. list-table::
   :header-rows: 1

   * - Mode
     - Time references (k: phase)
   * - A
     - 17: 973, 18: 205, 19: 717, 21: 264, 28: 357, 29: 357, 32: 952, 33: 440,
       39: 856, 40: 88, 41: 88, 53: 68, 54: 836, 55: 836, 56: 836, 60: 1008,
       61: 1008, 63: 752, 71: 215, 72: 215, 73: 727
   * - B
     - 14: 304, 16: 331, 18: 108, 20: 620, 24: 192, 26: 704, 32: 44, 36: 432,
       42: 588, 44: 844, 48: 651, 49: 651, 50: 651, 54: 460, 56: 460, 62: 944,
       64: 555, 66: 940, 68: 428
   * - C
     - 8: 722, 10: 466, 11: 214, 12: 214, 14: 479, 16: 516, 18: 260, 22: 577,
       24: 662, 28: 3, 30: 771, 32: 392, 33: 392, 36: 37, 38: 37, 42: 474,
       44: 242, 45: 242, 46: 754
   * - D
     - 5: 636, 6: 124, 7: 788, 8: 788, 9: 200, 11: 688, 12: 152, 14: 920,
       15: 920, 17: 644, 18: 388, 20: 652, 21: 1014, 23: 176, 24: 176, 26: 752,
       27: 496, 28: 332, 29: 432, 30: 964, 32: 452

The gain references follow a pattern of period y symbols:

.. list-table::
   :header-rows: 1

   * - Mode
     - x
     - y
     - k0
     - Q
   * - A
     - 4
     - 5
     - 2
     - 36
   * - B
     - 2
     - 3
     - 1
     - 12
   * - C
     - 2
     - 2
     - 1
     - 12
   * - D
     - 1
     - 3
     - 1
     - 14

In mode C, y = 2, so the pattern repeats every two symbols with a carrier
spacing of 4. The phase of the gain reference at symbol s, carrier k is

    phase = (4 Z[n][m] + p W[n][m] + p^2 (1 + s) Q) mod 1024

with n = s mod y, m = floor(s / y) and p = (k - k0 - n x) / (x y). The result
of mod lies in 0 to 1023 for negative operands too. p is the position in the
pattern, counted from k0 in steps of x y over every position, whether that
position is used, unused or taken by another pilot. In mode D, symbol 2, k = 3
therefore has p = 0 and the phase 4 Z[2][0] = 660, although the position
p = -1 before it (k = 0) is unused.

.. list-table::
   :header-rows: 1

   * - Mode
     - n
     - Z[n][m] for m = 0, 1, ...
     - W[n][m] for m = 0, 1, ...
   * - A
     - 0
     - 0, 81, 248
     - 228, 341, 455
   * - A
     - 1
     - 18, 106, 106
     - 455, 569, 683
   * - A
     - 2
     - 122, 116, 31
     - 683, 796, 910
   * - A
     - 3
     - 129, 129, 39
     - 910, 0, 114
   * - A
     - 4
     - 33, 32, 111
     - 114, 228, 341
   * - B
     - 0
     - 0, 57, 164, 64, 12
     - 512, 0, 512, 0, 512
   * - B
     - 1
     - 168, 255, 161, 106, 118
     - 0, 512, 0, 512, 0
   * - B
     - 2
     - 25, 232, 132, 233, 38
     - 512, 0, 512, 0, 512
   * - C
     - 0
     - 0, 76, 29, 76, 9, 190, 161, 248, 33, 108
     - 465, 372, 279, 186, 93, 0, 931, 838, 745, 652
   * - C
     - 1
     - 179, 178, 83, 253, 127, 105, 101, 198, 250, 145
     - 931, 838, 745, 652, 559, 465, 372, 279, 186, 93
   * - D
     - 0
     - 0, 240, 17, 60, 220, 38, 151, 101
     - 366, 439, 512, 585, 658, 731, 805, 878
   * - D
     - 1
     - 110, 7, 78, 82, 175, 150, 106, 25
     - 731, 805, 878, 951, 0, 73, 146, 219
   * - D
     - 2
     - 165, 7, 252, 124, 253, 177, 197, 142
     - 73, 146, 219, 293, 366, 439, 512, 585

The boosted carriers depend on the mode and the occupancy:

.. list-table::
   :header-rows: 1

   * - Mode
     - Power 4 at occupancy 0
     - 1
     - 2
     - 3
   * - A
     - 2, 6, 98, 102
     - 2, 6, 110, 114
     - -102, -98, 98, 102
     - -114, -110, 110, 114
   * - B
     - 1, 3, 89, 91
     - 1, 3, 101, 103
     - -91, -89, 89, 91
     - -103, -101, 101, 103
   * - C
     - -69, -67, 67, 69
     - -69, -67, 67, 69
     - -69, -67, 67, 69
     - -69, -67, 67, 69
   * - D
     - -44, -43, 43, 44
     - -44, -43, 43, 44
     - -44, -43, 43, 44
     - -44, -43, 43, 44

FAC, SDC and MSC cells
^^^^^^^^^^^^^^^^^^^^^^

The FAC takes 65 cells in every transmission frame of every mode, at the
carriers below. They are numbered 0 to 64 in order of s and then k. No FAC
position is a pilot or an unused carrier, and every one lies inside the
range of each occupancy of its mode.

.. list-table::
   :header-rows: 1

   * - Symbol
     - A
     - B
     - C
     - D
   * - 2
     - 26, 46, 66, 86
     - 13, 25, 43, 55, 67
     -
     -
   * - 3
     - 10, 30, 50, 70, 90
     - 15, 27, 45, 57, 69
     - 9, 21, 45, 57
     - 9, 18, 27
   * - 4
     - 14, 22, 34, 62, 74, 94
     - 17, 29, 47, 59, 71
     - 23, 35, 47
     - 10, 19
   * - 5
     - 26, 38, 58, 66, 78
     - 19, 31, 49, 61, 73
     - 13, 25, 37, 49
     - 11, 20, 29
   * - 6
     - 22, 30, 42, 62, 70, 82
     - 9, 21, 33, 51, 63, 75
     - 15, 27, 39, 51
     - 12, 30
   * - 7
     - 26, 34, 46, 66, 74, 86
     - 11, 23, 35, 53, 65, 77
     - 5, 17, 29, 41, 53
     - 13, 22, 31
   * - 8
     - 10, 30, 38, 50, 58, 70, 78, 90
     - 13, 25, 37, 55, 67, 79
     - 7, 19, 31, 43, 55
     - 5, 14, 23, 32
   * - 9
     - 14, 22, 34, 42, 62, 74, 82, 94
     - 15, 27, 39, 57, 69, 81
     - 9, 21, 45, 57
     - 6, 15, 24, 33
   * - 10
     - 26, 38, 46, 66, 86
     - 17, 29, 41, 59, 71, 83
     - 23, 35, 47
     - 16, 25, 34
   * - 11
     - 10, 30, 50, 70, 90
     - 19, 31, 43, 61, 73
     - 13, 25, 37, 49
     - 8, 17, 26, 35
   * - 12
     - 14, 34, 74, 94
     - 21, 33, 45, 63, 75
     - 15, 27, 39, 51
     - 9, 18, 27, 36
   * - 13
     - 38, 58, 78
     - 23, 35, 47, 65, 77
     - 5, 17, 29, 41, 53
     - 10, 19, 37
   * - 14
     -
     -
     - 7, 19, 31, 43, 55
     - 11, 20, 29
   * - 15
     -
     -
     - 9, 21, 45, 57
     - 12, 30
   * - 16
     -
     -
     - 23, 35, 47
     - 13, 22, 31
   * - 17
     -
     -
     - 13, 25, 37, 49
     - 5, 14, 23, 32
   * - 18
     -
     -
     - 15, 27, 39, 51
     - 6, 15, 24, 33
   * - 19
     -
     -
     -
     - 16, 25, 34
   * - 20
     -
     -
     -
     - 8, 17, 26, 35
   * - 21
     -
     -
     -
     - 9, 18, 27, 36
   * - 22
     -
     -
     -
     - 10, 19, 37

The SDC cells are numbered in order of s and then k. The MSC cells of a super
frame, in order of f, s and k, are its NSFA positions. They take the three
multiplex frames of NMUX = floor(NSFA / 3) cells one after another, and the
last NL = NSFA - 3 NMUX positions take dummy cells.

The counts that follow from the tables are fixed per mode and occupancy.
NSDC and NMUX are the standard's numbers of SDC cells per super frame and of
MSC cells per multiplex frame.

.. list-table::
   :header-rows: 1

   * - Mode, occupancy
     - Used carriers
     - NSDC
     - NFAC
     - NSFA
     - NMUX
     - NL
   * - A 0
     - 101
     - 167
     - 65
     - 3,778
     - 1,259
     - 1
   * - A 1
     - 113
     - 190
     - 65
     - 4,268
     - 1,422
     - 2
   * - A 2
     - 202
     - 359
     - 65
     - 7,897
     - 2,632
     - 1
   * - A 3
     - 226
     - 405
     - 65
     - 8,877
     - 2,959
     - 0
   * - B 0
     - 91
     - 130
     - 65
     - 2,900
     - 966
     - 2
   * - B 1
     - 103
     - 150
     - 65
     - 3,330
     - 1,110
     - 0
   * - B 2
     - 182
     - 282
     - 65
     - 6,153
     - 2,051
     - 0
   * - B 3
     - 206
     - 322
     - 65
     - 7,013
     - 2,337
     - 2
   * - C 3
     - 138
     - 288
     - 65
     - 5,532
     - 1,844
     - 0
   * - D 3
     - 88
     - 152
     - 65
     - 3,679
     - 1,226
     - 1

``model/tables.py`` computes this table from the tables above, and the RTL
package ``lagan_pkg`` holds the same constants.

Cell mapping and pilot values
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values are 16-bit two's complement per component, with the average power of a
data cell at 4096 squared. A 6-bit cell index maps to levels on I and Q:

.. list-table::
   :header-rows: 1

   * - Constellation
     - I code
     - Q code
     - Level of code c
     - Component values
   * - 64-QAM
     - index[5:3]
     - index[2:0]
     - 2c - 7
     - +-632, +-1896, +-3160, +-4424
   * - 16-QAM
     - index[3:2]
     - index[1:0]
     - 2c - 3
     - +-1295, +-3886
   * - 4-QAM
     - index[1]
     - index[0]
     - 2c - 1
     - +-2896

A level L maps to the listed value of its magnitude with the sign of L. MSC
cells use msc_qam, SDC cells sdc_qam, and FAC cells 4-QAM.

The dummy cells alternate between 1 + j and 1 - j at the inner level of the
MSC constellation, starting with 1 + j at the first dummy cell of the super
frame:

.. list-table::
   :header-rows: 1

   * - MSC constellation
     - First dummy cell
     - Second dummy cell
   * - 64-QAM
     - (632, 632), index 36
     - (632, -632), index 35
   * - 16-QAM
     - (1295, 1295), index 10
     - (1295, -1295), index 9

A pilot of power 2 has the amplitude 4096 sqrt(2), and one of power 4 the
amplitude 8192. Both are built from one quarter-wave cosine table with a
single rounding:

    T[i] = round(4096 cos(2 pi i / 1024)), i = 0 to 256

where round() rounds half away from zero (T[0] = 4096, T[128] = 2896,
T[256] = 0). C(t) folds any t into the table, with q = (t mod 1024) div 256
and r = t mod 256:

.. list-table::
   :header-rows: 1

   * - q
     - C(t)
   * - 0
     - T[r]
   * - 1
     - -T[256 - r]
   * - 2
     - -T[r]
   * - 3
     - T[256 - r]

C(t) is therefore round(4096 cos(2 pi t / 1024)) for every t. A pilot's
components are, with every index taken mod 1024:

.. list-table::
   :header-rows: 1

   * - Power
     - I
     - Q
   * - 4
     - 2 C(phase)
     - 2 C(phase - 256)
   * - 2
     - C(phase - 128) + C(phase + 128)
     - C(phase - 384) + C(phase - 128)

The power 2 form uses sqrt(2) cos t = cos(t - 45 degrees) + cos(t + 45
degrees) and sin t = cos(t - 90 degrees), so no product is needed. Each
component lies within 1 of its exact value. The gain reference of mode D,
symbol 2, k = 3 (phase 660, power 2), for example, is (-4065 + 501, -501 -
4065) = (-3564, -4566).

The outer levels (4424, 3886, 2896) differ from each other and from every
pilot component, which the tone mask relies on. No component of a pilot of
either power equals +-4424, +-3886 or +-2896 at any of the 1024 phases, and
the nearest values are +-4426, +-3890 and +-2902. A model test establishes
this over every mode, occupancy, symbol and carrier, and over all phases at
both powers.

Unused carriers hold 0. A reserved tone is a carrier index from the tone list
that the carrier map leaves unused (outside kmin to kmax, or a DC carrier). A
tone that names a pilot or data carrier is ignored, and so is every entry
beyond tone_count.

Input
-----

The coder sends one cell per transfer on ``cell_data`` (bits 5:0 the index,
7:6 the type: 0 MSC, 1 SDC, 2 FAC, 3 reserved) with a valid/ready handshake.
A transfer happens in a cycle in which ``cell_valid`` and ``cell_ready`` are
both high. ``cell_frame`` is read only in such a cycle and marks the first
cell of a transmission frame.

Each transmission frame at the port carries, in this order: the NSDC SDC cells
if it is frame 0 of a super frame, the NFAC FAC cells, and the NMUX MSC cells
of one multiplex frame. The first transmission frame of a super frame is
therefore recognised by an SDC cell with ``cell_frame`` high. The block takes
the frame format (and the rest of the active set) at that cell, and the counts
follow from it until the next super frame starts.

After a core reset or a framing error, cells are accepted and discarded
without a count until an SDC cell with ``cell_frame`` high arrives. After a
complete super frame the block expects the first cell of the next one, and
any other cell is a framing error.

A cell whose type does not match the expected order, a ``cell_frame`` inside
a frame, or a first cell of a frame without ``cell_frame`` is a framing
error. The error is counted, the frame being received is dropped (its slot
stays empty), and the block waits for the next super frame start, taking the
offending cell as that start if it qualifies. Type 3 cells inside a super
frame are framing errors too.

Only transmission frames that arrived completely are assembled. A frame is
numbered when its first cell is taken, so a dropped frame whose first cell
was taken keeps its multiplex frame number and leaves its slot empty. The
rest of the broken super frame produces no symbols, and the assembler goes on
with the next super frame.

``cell_ready`` is low during a core reset, until the first register set has
arrived, and while the buffer that the next cell belongs to is still in use
by the assembler. The coder may therefore send the next multiplex frame as
soon as ``cell_ready`` allows; the block holds it back by at most one frame
ahead of the frame being assembled.

Cell interleaving
-----------------

MSC cells are long-interleaved over D = 5 multiplex frames as in Digital
Radio Mondiale (DRM); System Specification, clause 7.6. Multiplex frames are
counted r = 0, 1, 2 and so on from the reset. Cell i (0 <= i < NMUX) of
interleaved frame r is

    y_r(i) = x_(r - (i mod 5))(P(i))

where x_m(j) is cell j of multiplex frame m as received. P is generated on the
fly: with s = 2^ceil(log2 NMUX), q = s / 4 - 1, P(0) = 0 and, for i >= 1, P(i)
is the first value of the sequence p = (5 p + q) mod s, started from P(i - 1),
that is below NMUX.

The interleaver keeps six slots, one for each multiplex frame being read (r - 4
to r) and one being written (r + 1). Each slot has a valid bit and the frame
format it was written under. A source frame is empty when its slot is not
valid, when its format differs from that of frame r (occupancy compared as it
acts, so always 3 in modes C and D), or when it was never
received (after a reset, frames before the first one). A core reset clears
every valid bit; a change of frame format clears none.

An empty source gives a pseudo-random index instead of the macro's contents,
so that empty frames do not put the same point on many carriers. A 15-bit
register g, set to all ones at the start of each interleaved frame, gives
index g[5:0] for cell i and then steps once for every cell, empty or not:
g = {g[13:0], g[14] xor g[13]}.

SDC cells of the super frame and FAC cells of each transmission frame are not
interleaved. They are kept in two buffers each, one being read and one being
written.

Interleaver memory map
~~~~~~~~~~~~~~~~~~~~~~

The 2048x64 macro holds ten 6-bit cells per word, cell n of a buffer in word
base + n / 10 at bits 6 (n mod 10) + 5 down to 6 (n mod 10). Bits 63:60 are
written as 0.

.. list-table::
   :header-rows: 1

   * - Contents
     - Words
   * - MSC slot j (j = 0 to 5), multiplex frame m in slot m mod 6
     - 296 j to 296 j + 295
   * - SDC buffer b (b = 0, 1)
     - 1776 + 48 b to 1823 + 48 b
   * - FAC buffer b (b = 0, 1)
     - 1872 + 8 b to 1879 + 8 b
   * - unused
     - 1888 to 2047

Writes and reads never address the same word, because a slot or buffer is
written only while the assembler reads others. When both want the macro in
one cycle the write goes first and the read follows in the next cycle.

Symbol assembly
---------------

The assembler builds one symbol at a time into a free slot of the symbol
store, carrier by carrier from k = -256 to 255. It writes the value S of every
carrier (0 for unused carriers, the tone marker for reserved tones) and sets
the accumulated correction A to 0. It needs the cells of the symbol: when an
interleaved frame that it needs is not yet complete it waits. Symbols are
assembled in order, frame after frame and super frame after super frame, so
an input that runs late delays the symbols and never reorders or drops them.

The symbol store (1024x64) has two slots of 512 words. Carrier k of slot b is
word 512 b + k + 256, with S in bits 63:32 (I in 63:48, Q in 47:32) and A in
bits 31:0 (I in 31:16, Q in 15:0). A reserved tone is written with S = (-32768,
-32768), the tone marker, which no cell or pilot can take, and counts as S = 0
everywhere else.

Each slot also carries the fields its symbol uses later: mode, threshold,
step and iterations.

Transforms
----------

The engine keeps 4096 complex samples in four 1024x32 banks (16-bit I in bits
31:16, Q in 15:0). Word address a (0 to 4095) stands in one bank at one row,
by a fixed mapping that the engine chooses so that the two reads of a
butterfly and the two writes leaving the pipeline in the same cycle always fall
in four different banks.

Both transforms use the same radix-2 decimation-in-frequency butterfly on a
pair (a, b) at addresses (i, i + h):

    a' = a + b
    b' = (a - b) W^e

The inverse transform takes natural order and gives bit-reversed order: at
stage t = 0 to 11, h = 2048 >> t, and for i = g 2h + j (0 <= j < h) the
exponent is e = j 2^t. The forward transform takes bit-reversed order and gives
natural order: h = 1 << t, and e = rev(g) 2^t, where rev reverses the 11 - t
bits of the group number g.

W = exp(-j 2 pi / 4096) in the forward transform and exp(+j 2 pi / 4096) in
the inverse, from the twiddle table as (C, S) with C ~ cos and S ~ sin of
2 pi e / 4096. With d = a - b:

- forward: re = dI C + dQ S, im = dQ C - dI S
- inverse: re = dI C - dQ S, im = dQ C + dI S

Fixed point. The sums are exact. The product is rounded once after both terms
are added: v = (re + 2^(n - 1)) >> n with n = TWIDDLE_WIDTH - 1, and likewise
for im. At a scaled stage both outputs are halved with one rounding: (a + b + 1) >> 1
for the sum, and (re + 2^n) >> (n + 1) for the product, likewise for im.
All shifts are arithmetic. Every output saturates to -32768 to 32767. The
inverse transform scales at stages 3 to 6 and the forward transform at stages
0 to 7, so a forward transform after an inverse one returns the input
(4096 / 2^4 / 2^8 = 1).

After the inverse transform, time sample n lies at address rev12(n). After the
forward transform, bin k lies at address k. The forward transform writes 0 in
its last stage to every bin k from 256 to 3839, the bins that no carrier uses.

Twiddle table
-------------

The 512x64 macro holds (C, S) for r = 0 to 511 at word r (C in bits 63:32, S
in bits 31:0, each TWIDDLE_WIDTH bits wide, sign-extended). It is filled after
every core reset by a CORDIC in rotation mode, with G = 2^(TWIDDLE_WIDTH - 1) -
1 and E = 6 extra bits:

- angle z0 = r 2^12 in units of 2^-24 of a turn, x0 = round(K G 2^E) with
  K = 0.6072529350088813 (20 stages), y0 = 0;
- for i = 0 to 19: with dz = +1 if z >= 0 else -1, x' = x - dz (y >> i),
  y' = y + dz (x >> i), z' = z - dz a_i, where a_i = round(atan(2^-i) 2^24 /
  (2 pi)) and >> is an arithmetic shift;
- C = (x20 + 2^(E-1)) >> E and S = (y20 + 2^(E-1)) >> E, each limited to 0
  to G.

round() rounds half away from zero. Exponent e (0 to 2047) is folded into the
first octant on read, with r = e mod 512 and o = e / 512 (integer):

.. list-table::
   :header-rows: 1

   * - o
     - C
     - S
   * - 0
     - C(r)
     - S(r)
   * - 1
     - S(512 - r)
     - C(512 - r)
   * - 2
     - -S(r)
     - C(r)
   * - 3
     - -C(512 - r)
     - S(512 - r)

Index 512 (45 degrees) is not in the macro. It is the constant C = S =
round(G cos(pi/4)), 5792 for TWIDDLE_WIDTH = 14.

``TWIDDLE_WIDTH`` may be 14 to 18. It is 14, the value that brings the cell
count nearest the planned size: the first synthesis gave 48,820 cells at 14,
49,285 at 16 and 50,233 at 18. The plan's estimate of 31,000 cells was
corrected to about 49,000 at that synthesis, because the clip unit alone
holds about 22,000 cells.

Peak reduction
--------------

Clip unit
~~~~~~~~~

For a sample x = (I, Q), P = I^2 + Q^2 is a 32-bit unsigned value. The unit
phasor u = x P^(-1/2) is formed as follows (all integers, >> arithmetic):

1. If P = 0, u = 0.
2. Normalise: e is the largest value (0 to 15) with m = P 4^e < 2^32, so m is
   at least 2^30.
3. r0 = R[m >> 26], a 17-bit table over indexes 16 to 63 with
   R[j] = round(2^15 / sqrt((j + 0.5) / 64)).
4. One Newton step: q = (r0 r0) >> 15, h = ((m >> 14) q) >> 18,
   r1 = (r0 (3 2^15 - h)) >> 16.
5. uI = (I r1 + 2^(15 - e)) >> (16 - e), and likewise uQ, each limited to
   -32768 to 32767.

The clipped sample is y = (T uI + 2^14) >> 15, (T uQ + 2^14) >> 15. The
region decision is P > T^2: there the noise is c = y - x (each component
limited to -32768 to 32767), elsewhere c = 0. The decision is registered one
pipeline stage ahead of the selection.

In the ECO revision, with floor_enable set, samples with P != 0 and 64 P <
T^2 are raised to magnitude T/8 with the same phase: y = (T uI + 2^17) >> 18,
likewise for Q, and c = y - x. A zero sample has no phase and stays zero.
The rounding is exact over the whole product, whose magnitude reaches 2^30 -
2^15 (T = 32767, uI = -32768). The floor decision is registered beside the
region decision. The bit applies from the next symbol assembled, like the
threshold. With floor_enable clear, the ECO revision gives the base
revision's output in every cycle.

Tone mask
~~~~~~~~~

For each carrier k from -256 to 255, with S and A from the store and the
clipping noise N = (NI, NQ) from bin k of the forward transform:

- reserved tone (marker): M = N;
- data cell: MI = NI if abs(SI) is an outer level (4424, 3886 or 2896) and NI
  has the sign of SI, else 0; likewise MQ from SQ and NQ;
- pilot, unused carrier (S = 0): M = 0.

Then A' = A + ((step M + 2^15) >> 16) per component, limited to -32768 to
32767, is written back, and X = S + A' (S = 0 for the marker), limited the
same way, is written to bin k for the next inverse transform. The class
comes from S alone: the assembler wrote the carrier map into it.

Symbol schedule
~~~~~~~~~~~~~~~

The sequencer processes symbol n from its own strobe. With N iterations:

1. zero pass: every bank word is written 0;
2. load: bin k takes S (0 for the marker) for k = -256 to 255;
3. inverse transform;
4. N times: clip pass (see below), forward transform, mask sweep, inverse
   transform;
5. copy pass.

The clip pass reads the time samples in pairs (n, n + 1), which stand at
addresses rev12(n) and rev12(n) + 2048, copies them to the output buffer of
symbol n and writes their clipping noise back to the same addresses. The copy
pass copies only. The output buffer therefore holds the time signal of the
last inverse transform whose copy has finished.

Before each iteration the sequencer checks that the iteration and the final
copy pass fit before the mode's nominal symbol period, counted from the
strobe, using the budgets below. If not, it goes straight to the copy pass.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (cycles)
   * - zero pass and load
     - 3,000
   * - transform, 12 stages of 2048 butterflies with stalls and fill
     - 25,000
   * - clip pass or copy pass
     - 2,200
   * - mask sweep, one carrier every second cycle
     - 1,100
   * - iteration (clip, forward, mask, inverse)
     - 54,000
   * - symbol with N iterations
     - 32,200 + 54,000 N

The budgets are upper bounds. An iteration measures about 52,500 cycles and a
transform about 24,700.

Strobes must be at least the symbol budget apart, 32,200 + 54,000 N cycles
(896,200 for N = 16). Mode D at 16 iterations uses at most 63% of its nominal
period.

Output
------

The output stage sends symbol n from the strobe after its own, as Ng samples
of cyclic prefix (samples 4096 - Ng to 4095) followed by samples 0 to 4095,
one sample per transfer on ``iq_data`` (I in bits 31:16, Q in 15:0). A
transfer happens in a cycle in which ``iq_valid`` and ``iq_ready`` are both
high. Once raised, ``iq_valid`` and ``iq_data`` hold until the transfer.

Each of the two 2048x64 output buffers holds one symbol, samples 2w and 2w + 1
in word w (sample 2w in bits 31:0, 2w + 1 in bits 63:32), and carries the
mode of its symbol for the guard length. Symbol n is written to buffer n mod 2
while buffer (n - 1) mod 2 is sent.

At each strobe:

- Normal: the symbol processed since the previous strobe has a finished copy,
  and no copy is running. Its processing stops and it starts leaving. The next
  assembled symbol starts processing.
- Strobe during a copy: the start waits until the clip or copy pass ends,
  with ``iq_valid`` low meanwhile (at most 2,200 cycles). Counted as a late
  start.
- Strobe before the first result: no copy of that symbol has finished or is
  running. A symbol of Ng + 4096 zero samples is sent in its place, with the
  guard length of its mode. Counted as a zero symbol.
- Strobe while the previous symbol is still leaving (a slow converter or a late
  start): from the cycle of the strobe on, that symbol offers no new sample. A
  sample already offered stays until taken and the rest of the symbol is
  discarded, whether the next symbol starts at once, after a copy or not at
  all. Counted as a cut symbol. A strobe that finds only the symbol's last
  sample waiting is not a cut.
- Strobe that finds no assembled symbol to start: the symbol processed before
  it still leaves as above, and processing starts as soon as the next symbol
  is assembled, its deadline still counted from that strobe. Counted as an
  underrun, at the first strobe after a core reset too. A strobe that finds no
  symbol in processing sends nothing for that period (``iq_valid`` low).

The first strobe after a core reset starts processing the first symbol and
sends nothing. A strobe that finds the engine inside an operation other than
a copy lets that operation finish (at most one transform) before the next
symbol starts, whose deadline still counts from the strobe.

For a processed symbol that starts at a strobe, ``iq_valid`` rises in the
sixth cycle after the cycle in which ``sym_strobe`` is high, and for a zero
symbol in the fourth. For a late start it rises in the fifth cycle after the
last cycle of the clip or copy pass. The output stage offers a processed
symbol's samples at a sustained rate of at most one sample every two cycles,
since each buffer word is fetched by a read of two cycles. The two samples of
a buffer word can leave in consecutive cycles, and after a converter stall
three samples can leave in three cycles. A zero symbol's samples need no read
and are offered at up to one a cycle.

Before the first symbol and between symbols ``iq_valid`` is low.

The block places no timing relation between ``cell_frame`` and
``sym_strobe``. Symbols leave in the order of the cell stream, one per strobe,
so the frame timing at the converter follows the strobes, and a coder that
falls behind delays the symbols (underruns) without reordering them. The
timing unit and the coder agree on the frame start outside the block.

Output mute
~~~~~~~~~~~

The metal-only revision (``lagan_mod_metal``) can silence the output while
processing goes on. While the active set has ``mute`` set, every symbol that
starts leaving is sent as Ng + 4096 zero samples with the guard length of its
own mode, exactly as a zero symbol is sent. The decision is taken when the
symbol starts, which is at the strobe, or at the end of the clip or copy
pass for a late start. A muted symbol is not counted as a zero symbol, and a
muted late start is still counted as a late start.

The bit changes only the samples sent. Processing, the slots, the iteration
budget and the stall handling go on as without it, and every symbol is
processed and copied to its output buffer.
The first symbol that starts after the bit is cleared is therefore a normal
processed symbol, bit for bit as in the base revision.

Shifting a set into the chain takes 296 ``ring_clk`` cycles (14.8 us), and
the set becomes active in the core less than 1 us after the update that loads
it (interface description, Configuration ring). Every symbol whose start
falls after that is muted. The mute does not wait for a super frame, and a
set that changes only ``mute`` keeps the frame format and the symbols
assembled.

A core reset clears the active set, so ``mute`` is 0 until the next set
arrives. No symbol leaves in that time, and the ring then sends its last set
again with ``mute`` as written. A core reset alone therefore does not unmute
the output. A ring reset returns ``mute`` to 0 in the ring registers and the
chain, and the core keeps its active set, muted or not, until the reset values
arrive. An update that the ring refuses (counted in the status) leaves the
registers, and so the mute, as they were.

In the base and ECO revisions ``mute`` (chain bit 44) is a shift flop of the
chain. It reads back as written and has no function.

Status
------

The core counts the abnormal cases in saturating counters, cleared by a core
reset, and returns them through the ring (see the interface description).
It also measures, in ``clk`` cycles, the longest iteration since the reset
(from the start of a clip pass to the end of the inverse transform that
follows), the latest inverse transform, and the time from the strobe to the
end of the copy pass of the latest finished symbol. Only iterations whose
inverse transform ended are timed, and the longest iteration reads one less
than the spacing of successive iterations (52,450 on the sustained workload,
whose iterations start 52,451 cycles apart). The sustained workload
reads these figures back through the ring.

Cycle counts at 98.304 MHz
--------------------------

The 98.304 MHz speed grade (configuration ``lagan_mod_98m``, signed off at
10.172 ns) runs the RTL of the 85 MHz block unchanged. Every constant of the
RTL therefore keeps its value in ``clk`` cycles and lasts 13.5% less time.
At 98.304 MHz a mode D symbol (16 2/3 ms) lasts 1,638,400 cycles, against
the 1,416,667 that the RTL takes for it.

Times below are at 85 MHz (11.7647 ns) and at 98.304 MHz (10.1725 ns). At
the sign-off periods of 11.764 and 10.172 ns they are about 0.005% shorter.

Symbol periods and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nominal symbol periods are the modes' symbol durations at 85 MHz,
rounded to whole cycles. The sequencer uses them for one thing alone, the
deadline of each symbol: the nominal period less 56,200 cycles, the budgets
of one iteration (54,000) and of the final copy pass (2,200). An iteration
starts only if the inverse transform before it ends no later than the
deadline, counted in cycles from the strobe (Symbol schedule). The strobes
alone start and end symbols.

.. list-table::
   :header-rows: 1

   * - Constant
     - Modes
     - Cycles
     - At 85 MHz
     - At 98.304 MHz
   * - nominal symbol period
     - A, B
     - 2,266,667
     - 26.67 ms
     - 23.06 ms
   * - nominal symbol period
     - C
     - 1,700,000
     - 20.00 ms
     - 17.29 ms
   * - nominal symbol period
     - D
     - 1,416,667
     - 16.67 ms
     - 14.41 ms
   * - deadline, latest end of the inverse transform before an iteration
     - A, B
     - 2,210,467
     - 26.01 ms
     - 22.49 ms
   * - deadline
     - C
     - 1,643,800
     - 19.34 ms
     - 16.72 ms
   * - deadline
     - D
     - 1,360,467
     - 16.01 ms
     - 13.84 ms

At 98.304 MHz every deadline falls earlier in the symbol than the symbol
needs. A deadline taken from the symbol's own length in cycles would leave
more time for iterations:

.. list-table::
   :header-rows: 1

   * - Modes
     - Symbol at 98.304 MHz
     - Deadline in the RTL
     - Deadline from the symbol's length
     - Iteration time given up
   * - A, B
     - 2,621,440 cycles, 26.67 ms
     - 22.49 ms
     - 2,565,240 cycles, 26.09 ms
     - 354,773 cycles, 3.61 ms
   * - C
     - 1,966,080 cycles, 20.00 ms
     - 16.72 ms
     - 1,909,880 cycles, 19.43 ms
     - 266,080 cycles, 2.71 ms
   * - D
     - 1,638,400 cycles, 16.67 ms
     - 13.84 ms
     - 1,582,200 cycles, 16.09 ms
     - 221,733 cycles, 2.26 ms

In mode D the last iteration must start by cycle 1,360,467 (the end of the
inverse transform before it), which is 13.84 ms into the 16.67 ms symbol.
Iterations therefore stop earlier than they need to, never later. With
strobes at the symbol's length the budgets end the final copy pass at least
221,733 cycles (2.26 ms) before the next strobe, where at 85 MHz they allow
it to end at the strobe. The deadline only acts on a symbol whose
processing starts long after its strobe, as after an underrun. The sustained
workload's 16 iterations and final copy pass end 868,006 cycles after the
strobe (10.21 ms at 85 MHz, 8.83 ms at 98.304 MHz). The workload run gives
that figure at 11.764 ns, and at 10.172 ns with mode D strobes 1,416,667 or
1,638,400 cycles apart (``make grade-bench``, run record Workload at the
product's strobe spacing).

Other counts in cycles
~~~~~~~~~~~~~~~~~~~~~~

The RTL has no time-out. The counts below are all of its constants and
counters that measure time in ``clk`` cycles. Its other counters count cells,
carriers, samples, addresses, iterations and events (the status counters).

.. list-table::
   :header-rows: 1

   * - Constant
     - Cycles
     - At 85 MHz
     - At 98.304 MHz
     - Effect at 98.304 MHz
   * - iteration budget in the deadline
     - 54,000
     - 635 us
     - 549 us
     - none, an iteration takes the same cycles (52,451 on the workload)
   * - copy pass budget in the deadline; longest wait of a late start
     - 2,200
     - 25.9 us
     - 22.4 us
     - none
   * - cycles since the strobe (22 bits), held at its top value
     - 4,194,303
     - 49.34 ms
     - 42.67 ms
     - none, longer than every deadline and every symbol
   * - status, symbol time (21 bits), held at its top value
     - 2,097,151
     - 24.67 ms
     - 21.33 ms
     - none, the same in cycles; in modes A and B a final copy can end
       later, up to cycle 2,266,667, at either clock
   * - status, longest iteration (17 bits), held at its top value
     - 131,071
     - 1.54 ms
     - 1.33 ms
     - none
   * - status, latest inverse transform (15 bits), held at its top value
     - 32,767
     - 385 us
     - 333 us
     - none
   * - twiddle table fill after a core reset, 512 words of 43 cycles
     - 22,016
     - 259 us
     - 224 us
     - the table is ready 35 us sooner after a core reset
   * - synchronized ring request held before a set is taken
     - 5
     - 58.8 ns
     - 50.9 ns
     - none, the ring holds its request until it sees the acknowledge
   * - synchronizer stages on ``clk`` (core reset, ring request)
     - 2
     - 23.5 ns
     - 20.3 ns
     - each stage has 10.17 ns to settle instead of 11.76 ns
   * - latencies: SRAM read 2, twiddle 3, butterfly read to write 8,
       mask 7, clip 12, clip pair read to write 15
     - 2 to 15
     - 24 to 176 ns
     - 20 to 153 ns
     - none

Floorplan and clocking
----------------------

The block is a strip of about 3.7:1 between the coder block (north) and the
converter block (south). The macros (2.45 mm2) stand in a row along each long
edge with their pins facing the centre channel: R0 in the north row, MX in the
south row. Data flows west to east and the columns follow it.

.. list-table::
   :header-rows: 1

   * - Column
     - Length
     - North row
     - South row
     - Logic in the channel
   * - pins
     - 130 um
     -
     -
     - ring, reset synchronizers, cell_input
   * - 1
     - 784 um
     - interleaver 2048x64
     -
     - cell_interleaver, symbol_assembler
   * - 2
     - 833 um
     - symbol store 1024x64
     - FFT banks 0, 1
     - tone_mask, FFT address generators
   * - 3
     - 417 um
     - FFT bank 2
     - FFT bank 3
     - butterfly, read-after-write check
   * - 4
     - 784 um
     - twiddle 512x64
     - output buffer A
     - twiddle generator
   * - 5
     - 784 um, after an 80 um gap
     - output buffer B
     -
     - clip_unit, output_stage

The gap before column 5 carries the nets between the column 5 channel and the
pins of output buffer A, which face a channel at another height. Without it
global routing overflowed by 1,288 tracks there.

The sizes follow from the first synthesis. The standard cells take about
0.77 mm2 after the scan swap (synthesis buffers left out), so the rows left
free of macros and halos must hold about 1.48 mm2 at 52%. With the macros'
2.46 mm2, their halos and the gap this gives an outline of 3926.88 x 1065.96
um (3.68:1) at ``TWIDDLE_WIDTH`` = 14. The 2048x64 macros (627 um high) leave
a channel of 432 um in columns 1 and 5, the 1024-word macros facing each other
386 um in columns 2 and 3, and the 512x64 opposite output buffer A 240 um in
column 4, each including the 20 um halos. The clip unit does not fit the
column 5 channel alone: about a third of its registers are placed in columns
3 and 4.

Utilization is the standard-cell area at global placement (scan flops and
clock gates included, taps, fill, repair and clock-tree cells excluded) over
the core area that cells can use, which leaves out the macros and their 20 um
halos. It is 52%. The outline is derived from the synthesized area at RTL
freeze. Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5
straps that also cross the SRAM supply pins, and TopMetal1 straps, which are
the block's supply pins. TopMetal2 belongs to the chip.

``clk`` enters on the west edge. Its tree is built from the port by the tree
builder, which runs a trunk about 1.1 mm east before it branches, so registers
at both ends of the strip see about the same insertion delay: 1.93 ns on
average at the slow corner against 2.5 ns budgeted, with the registers on
port paths within 0.14 ns of the mean. A trunk fixed to column 3 was built and
gave later and more widely spread arrivals, as the clock tree run record shows. Leaves
carry at most eight sinks, and those near ``ring_config``, ``config_sync`` and
``clip_unit`` at most seven. ``ring_clk`` has its own small tree in the pin
column.

Each unit group has its own clock gate: interleaver and assembler, FFT engine
with clip unit and mask, output stage, twiddle generator. A macro used by two
groups (symbol store, output buffers, twiddle table) is clocked through a gate
enabled by the OR of both groups' enables. Every gate passes the clock while
``test_mode`` or ``scan_en`` is high.

Departures from DRM30
---------------------

The carrier map, the pilots, the FAC, SDC and MSC positions and the dummy
cells follow clauses 8.4 and 8.5 of the DRM system specification (Digital
Radio Mondiale (DRM); System Specification, ETSI ES 201 980). The block
departs from the standard in these points:

- The cell index at the coder port and its mapping to levels (Cell mapping
  and pilot values) belong to this block. The coder must translate the
  standard's assignment of bits to constellation points into these indexes.
- Pilot components are rounded once, from the 257-entry cosine table, and
  lie within 1 of the exact value. The phases themselves are exact.
- Reserved tones carry peak-reduction signal on carriers that the standard
  leaves empty (outside kmin to kmax, or a DC carrier). In the symbol store
  they are marked by the value -32768, which is the block's own.
- Active constellation extension moves outer data cells outward, so a
  transmitted data cell can lie beyond its constellation point.
- The guard interval is rounded to whole samples of the 4096-point transform
  (Frame structure).
