Mutants
=======

``signoff run signoff/lagan_mod.toml --only coverage,mutants`` on the bench of
seven runs. The first run left eight survivors and passed the bars (26 of 30
overall, 15 of 20 in control logic). Three of them showed gaps in the bench,
which now has tests for them; the other five change no output under any input
sequence, by the arguments below, and stay listed as survivors because the
command could not prove that itself.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Outcome
   * - 94
     - ``fft_engine``: ``op == OP_COPY`` stuck at 1 in ``pair_active``
     - caught by ``abnormal``: a strobe in the forward transform after a
       clip pass must send the copy made by that pass, while the mutant
       overwrites it with a false copy
   * - 104
     - ``cell_input``: ``!start`` stuck at 1 in ``item_last``
     - caught by ``framing``: a super frame start in place of the last FAC
       cell
   * - 108
     - ``cell_interleaver``: ``accept`` stuck at 1 for ``slot_valid``
     - caught by ``superframe``: the coder leaves a free cycle after every
       cell with ``cell_frame``, so a frame start is held for an edge
   * - 8
     - ``twiddle_cordic``: bit 6 inverted in ``x_rounded < 0``
     - equivalent: a signed comparison with 0 reads only the sign bit
   * - 18
     - ``symbol_store``: assembler data bit 16 stuck at 1
     - equivalent: A written by the assembler is never read, because every
       symbol runs the load sweep, which writes A = 0 to all 512 words of
       its slot, before any mask sweep
   * - 19
     - ``lagan_mod``: ``config_update`` stuck at 0 in the front clock gate's
       enable
     - equivalent: no front-end register reads the active set except on a
       cell transfer or while busy, so the extra edge changes nothing
   * - 99
     - ``fft_address``: ``valid`` never reset
     - equivalent: after a core reset the next operation is always a zero
       pass, which enables no bank access and lets the stale entry drain
   * - 105
     - ``cell_interleaver``: ``in_superframe`` stuck at 1 for
       ``incoming_format``
     - equivalent: the format is taken only on a first item, and every
       first item that is not a super frame start follows the start that set
       the same format

After the new tests the run gives 27 of 30 caught overall and 18 of 20 in
control logic (460 s with six cores). Each new test was seen to fail on a
scratch copy of the RTL carrying its mutant and to pass on the real RTL.

Release 1.1
-----------

The first sign-off of release 1.1 (``runs/base_1_1.rst``) drew 30 mutants
from the new RTL and left six survivors in the base: the five above, under
new numbers (9, 18, 19, 99, 105), and one new.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Outcome
   * - 6
     - ``carrier_map``: carrier bit 6 stuck at 0 in ``carrier[6:0] <=
       7'd57`` of mode C's FAC pattern
     - caught by ``modes``: carriers 64 to 69 then pass the bound, and
       carrier 65 of symbol 7 becomes a FAC cell; ``modes`` stopped mode C
       at symbol 3 and now runs it to symbol 7. On a scratch copy with the
       mutant the run fails at symbol 31 (mode C's eighth), and it passes
       on the RTL.

The ECO revision's draw left the same six (its numbers 6, 8, 18, 19, 99,
105). With the longer ``modes`` run the release run's counts are in
``runs/release_1_1.rst``.

Release 1.2
-----------

The base and clamp revisions keep release 1.1's RTL, and their draws in the
release run of commit 3889f0a left the same five survivors (base 9, 18, 19,
99, 105; ECO 8, 18, 19, 99, 105): 27 of 30 caught overall and 18 of 20 in
control logic in each. The metal-only revision's draw on its patched copy
left the same five (9, 18, 19, 99, 105), with the same counts. One of its
control mutants fell on the mute's path, ``send_zero`` stuck at 1
(number 107), and ``framing`` caught it; none fell on the bit's registers
or on the OR of the send decision.

The metal-only bench was also run on three scratch copies of the patched
RTL, each with one fault in the mute (the mute ignored, a muted symbol
counted as a zero symbol, the guard of a muted symbol forced to 0). The
``reset`` run failed on each (``symbol 1 (1 A) sample 0: expected 00000000,
seen 062a0875``; ``zero symbols 2, expected 0``; a cut-symbol count
mismatch), and the other ten items passed.

Release 1.3
-----------

The power release's RTL changes moved the draw. In the plain sign-off of
45f941e the base kept the same five survivors as before under new numbers
(9, 20, 22, 99, 105) and gained one in the new twiddle read enable:

- number 13: ``'last_valid & (read_address == last_address)' stuck at 0``
  in ``table_read`` (``rtl/twiddle_rom.sv``). The table is then read at
  every request, also at the address of the last read, and returns the word
  that its output already holds, so no port differs in any cycle and the
  bench cannot see it. ``make macro-accesses``, which ``make signoff``
  runs, now fails on any repeated read of the twiddle macro; on a scratch
  copy with this mutant it printed ``ACCESS FAIL: u_twiddle_rom.u_ram.u_macro
  read 941,265 times at the address of its last read`` and exited 1.

That gives 26 of 30 caught overall and 18 of 20 in control logic, within
the bars. The clamp revision's draw left the same six (8, 13, 20, 22, 99,
105).
