Release 1.2.1
=============

Release 1.2.1 is commit ca07c82. It is release 1.2 with the slow and fast
timing views made as sign-off extracts (``runs/timing_views.rst``) and the
views' corner order checked for each revision (``make views-check``). Its
RTL, patches, benches, layout flow, settings and sign-off configurations are
release 1.2's, and so are its layouts; ``runs/signoff.csv`` at ca07c82 is
release 1.2's record, the figures of the release run of 3889f0a
(``runs/release_1_2.rst``).

Plain sign-off of the release commit
------------------------------------

A plain ``make signoff``, as the README gives it, ran in a fresh clone of
ca07c82 beside the project's folder, with an empty build folder and
``THREADS`` = 8, alone on the machine. In 93 minutes it built the three
revisions and their views, ran ``signoff run`` on the three (two at a time,
each started after the previous one's bench), the project's own checks on
each and the front unit benches; the make exited 0.

::

    PASS  bench        11 of 11 items passed, 32 s
    PASS  slack        39 of 39 items passed, 182 s
    PASS  drc          3 of 3 items passed, 2635 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  bench        12 of 12 items passed, 66 s
    PASS  frozen       8 of 8 items passed, 568 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  bench        11 of 11 items passed, 42 s
    PASS  frozen       7 of 7 items passed, 397 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared every recorded figure of release 1.2 and found them
again: setup +1.389 ns in all three revisions, hold +0.101, +0.101 and
+0.102 ns, 307 ECO instances. The final DEFs of the three revisions were
byte-identical to those that the plain run of d550e77 built (SHA-256
beginning 01aeb4992c4ae8db, 6646e3d4cf0dcf85 and d42428c4aab5fd4a). The
benches took 22.2, 34.7 and 30.5 s of CPU (``rtl_simulation_s``).

Own checks: scan shift, four-state reset of RTL and netlist, floorplan with
the spares counted, clock report, trace comparison and spare map on each
revision as in release 1.2; ECO FROZEN PASS; COMPARE LAYERS PASS with Metal2
to Metal5 and Via1 to Via4 differing; ``VIEWS PASS`` on all three revisions
(44 output pins, 88 clock-to-output tables, fast/typical 0.62 to 0.67,
slow/typical 1.60 to 1.69); the front unit benches, ``front: 10 passed, 0
failed``. ``make views-arrivals`` on the base:

::

    slow, latest arrival, 44 output ports: view - sign-off from -0.004 ns (scan_out[0]) to +0.063 ns (scan_out[2])
    slow, earliest arrival, 44 output ports: view - sign-off from -0.002 ns (scan_out[0]) to +0.049 ns (scan_out[2])
    typ, latest arrival, 44 output ports: view - sign-off from -0.002 ns (scan_out[0]) to +0.035 ns (scan_out[2])
    typ, earliest arrival, 44 output ports: view - sign-off from -0.001 ns (scan_out[0]) to +0.027 ns (scan_out[2])
    fast, latest arrival, 44 output ports: view - sign-off from -0.002 ns (scan_out[0]) to +0.019 ns (scan_out[2])
    fast, earliest arrival, 44 output ports: view - sign-off from -0.001 ns (scan_out[0]) to +0.015 ns (scan_out[2])

Release bars
------------

``signoff run --release`` then ran on each revision on the same build, each
with its own output folder, two at a time and no two benches together
(``SIGNOFF_OUT_ROOT`` with ``scripts/signoff_revisions.sh --release``), in
48 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lagan_mod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lagan_mod_metal: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open. The benches took 33.2, 31.5 and 24.3 s of CPU; CI ran
beside the first two. Among sign-off's notes, its parasitics note reads
"IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance
times 1.12 and 0.88", which is the scaling that the views now follow, and
its ``equiv`` check notes in every revision that about 480 of about 20,500
compare points, the FFT banks' SRAM address pins among them, rest on 20,000
random cycles and not on a proof (README, Open).
