Whole sign-off: SIGNOFF PASS
============================

Commit 452aa48, the layout of 6867ddd (RTL frozen at 6c60fb0) copied to
``build/frozen`` and judged with ``signoff run signoff/lonato_rvr.toml -D
flow=build/frozen --record`` in both modes at all three corners. Against
the run of 6867ddd (``signoff-6867ddd.rst``) only the configuration and
the testbench changed: the scan ports came off the allow lists, the
registers run gained the late-data checks, and the interface text on the
core-reset window was corrected. The run took 2 hours 4 minutes, 7387 s of
it in DRC.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  coverage     3 of 3 items passed, 49 s
    PASS  placement    3 of 3 items passed, 86 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  antenna      1 of 1 items passed, 214 s
    PASS  crossings    4 of 4 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 391 s
    PASS  macros       15 of 15 items passed, 605 s
    PASS  gatesim      22 of 22 items passed, 630 s
    PASS  parasitics   3 of 3 items passed, 658 s
    PASS  electrical   19 of 19 items passed, 658 s
    PASS  slack        39 of 39 items passed, 665 s
    PASS  corners      12 of 12 items passed, 667 s
    PASS  exceptions   3 of 3 items passed, 997 s
    PASS  constrained  19 of 19 items passed, 1007 s
    PASS  clocks       16 of 16 items passed, 1007 s
    PASS  sdc          23 of 23 items passed, 1008 s
    PASS  power        4 of 4 items passed, 1037 s
    PASS  routing      6 of 6 items passed, 1154 s
    PASS  rtl          7 of 7 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  lvs          12 of 12 items passed, 1739 s
    PASS  drc          3 of 3 items passed, 7387 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lonato_rvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal those of the run of 6867ddd, whose record gives slack by
mode and corner and the project's own measurements on this layout: setup
+0.231 ns and hold +0.068 ns worst, 117.5 mW, IR drop 0.081%, 0 DRC
markers, LVS clean. They are written to ``runs/signoff.csv``, against which
later runs are held.

Not judged by this run: the two mutants that the mutants check names as
survivors, which ``make mutant-proofs`` shows to change no output
(``mutant-survivors.rst``), and a core-register write whose data comes
after the core-reset window, which no bench run checks.
