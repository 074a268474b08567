Release 1.1
===========

Release 1.1 is commit 77d0c0a: revision 2 of the block, made by ECO 1 on
release 1.0's routed layout. A clean clone of it, with an empty build
folder and an empty ``HOME``, was built and judged by ``make signoff
SIGNOFF_OPTIONS=--release VERIFY_THREADS=8``. The run rebuilt release 1.0's
layout and the ECO's from the checkout, ran ``signoff run
signoff/lonato_rvr.toml --release`` on the first and ``signoff run
signoff/lonato_rvr_eco1.toml --release`` on the second, and every project
measurement, view and equivalence proof of each. The ECO's sign-off run
went on beside release 1.0's measurements. The whole ``make signoff`` took
1 hour 18 minutes 5 seconds on the 15 cores.

Both sign-off runs ended SIGNOFF PASS with nothing open, and each
compared its figures with ``runs/signoff.csv`` and found them equal. Every
project step passed on both layouts but one: ``make rc-correlation`` on
the ECO's layout, which misses its 5% target by one path (5.60%) and stands
in ``signoff/pending`` (``runs/eco1.rst``). So release 1.1 is not signed
off in full, and ``make signoff`` ended with an error for that step alone
(make's exit status 2).

The routed DEF of release 1.0 is byte for byte that of eb0b469 (sha256
0529f267...), and the ECO's is byte for byte that of the ECO's ``--record``
run (sha256 167b1ce1...).

Release 1.0's layout
--------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 29 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    3 of 3 items passed, 57 s
    PASS  coverage     3 of 3 items passed, 109 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 262 s
    PASS  macros       15 of 15 items passed, 285 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  crossings    4 of 4 items passed, 381 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  electrical   19 of 19 items passed, 439 s
    PASS  slack        39 of 39 items passed, 445 s
    PASS  corners      12 of 12 items passed, 445 s
    PASS  gatesim      22 of 22 items passed, 529 s
    PASS  exceptions   3 of 3 items passed, 685 s
    PASS  constrained  19 of 19 items passed, 688 s
    PASS  clocks       16 of 16 items passed, 689 s
    PASS  sdc          23 of 23 items passed, 693 s
    PASS  power        4 of 4 items passed, 777 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  ir           2 of 2 items passed, 1230 s
    PASS  rtl          7 of 7 items passed, 1359 s
    PASS  lvs          12 of 12 items passed, 1376 s
    PASS  drc          3 of 3 items passed, 1447 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1's layout (ECO 1)
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        16 of 16 items passed, 32 s
    PASS  placement    3 of 3 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  crossings    4 of 4 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 286 s
    PASS  coverage     3 of 3 items passed, 372 s
    PASS  macros       15 of 15 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 399 s
    PASS  parasitics   3 of 3 items passed, 507 s
    PASS  electrical   19 of 19 items passed, 508 s
    PASS  slack        39 of 39 items passed, 534 s
    PASS  corners      12 of 12 items passed, 539 s
    PASS  gatesim      24 of 24 items passed, 620 s
    PASS  frozen       4 of 4 items passed, 749 s
    PASS  exceptions   3 of 3 items passed, 786 s
    PASS  clocks       16 of 16 items passed, 787 s
    PASS  constrained  19 of 19 items passed, 787 s
    PASS  sdc          23 of 23 items passed, 795 s
    PASS  power        4 of 4 items passed, 896 s
    PASS  routing      6 of 6 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 1400 s
    PASS  rtl          7 of 7 items passed, 1542 s
    PASS  lvs          12 of 12 items passed, 1622 s
    PASS  drc          3 of 3 items passed, 1677 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as sign-off does for
a release above 10,000 cells. They ran in the ``--record`` run of each
layout (``runs/signoff-8463e85.rst``, ``runs/eco1.rst``) and found
nothing.

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0
     - Release 1.1
   * - ``check`` (floorplan and scan targets)
     - 0 missed
     - 0 missed
   * - ``feed-points``
     - equal to ``signoff/feed_points.toml``
     - equal
   * - ``insertion`` (slow corner)
     - 1.778 ns
     - 1.778 ns
   * - ``clock-slew`` (slow corner)
     - 0.395 ns
     - 0.395 ns
   * - ``margins``
     - pass
     - pass
   * - ``rc-correlation``
     - 4.97% worst, 0.49% mean, pass
     - **5.60% worst, 0.44% mean, FAIL (open)**
   * - ``tm2-spacing``, ``tightenings``, ``reset-crossings``
     - pass, each after its broken copies failed
     - pass, each after its broken copies failed
   * - ``scan-shift``
     - 8 chains, 19,344 flip-flops, 0 wrong bits
     - 8 chains, 19,361 flip-flops, 0 wrong bits
   * - ``reset-sim`` (RTL and routed netlist)
     - every control output known
     - every control output known
   * - ``views``
     - written and checked (``build/release_views``)
     - written and checked (``build/views``)
   * - ``equiv`` (synthesized and routed netlists)
     - proved in 220 s and 880 s
     - proved in 200 s and 677 s
   * - ``stage-table``, ``congestion-map``
     - written
     - (release 1.0's flow only)
