Release 1.2
===========

Release 1.2 is commit 4be07cb: revision 2 of the block, made by ECO 1 on
the revision-1 layout that the corrected global-route stage builds from
the frozen RTL (``runs/rc-correlation.rst``). A clean clone of it, with an
empty build folder and an empty ``HOME``, was built and judged by ``make
signoff SIGNOFF_OPTIONS=--release VERIFY_THREADS=8``. The run rebuilt both
layouts from the checkout, ran ``signoff run signoff/lonato_rvr.toml
--release`` on the revision-1 layout and ``signoff run
signoff/lonato_rvr_eco1.toml --release`` on the ECO's, and every project
measurement, view and equivalence proof of each. The ECO's sign-off run
went on beside the revision-1 layout's measurements, which the run's log
heads "release 1.0". The whole ``make signoff`` took 1 hour 10 minutes 46 seconds on the 15
cores, with nothing else running.

Both sign-off runs ended SIGNOFF PASS with nothing open, and each compared
its figures with ``runs/signoff.csv`` (written by the ``--record`` runs of
the same layouts) and found them equal. Every project step passed on both
layouts, ``make rc-correlation`` among them, each in a session of its own
on its layout's final database, and ``make signoff`` ended with exit
status 0. ``signoff/pending`` is empty. So release 1.2 is signed off as the
specification defines it; the README's open items say what that leaves
unchecked.

A first attempt at this run, beside a DRC run of the kit's extra rules on
the same machine, ran out of memory: the kernel ended the ECO's sign-off
process after its ``corners`` check. Both extra jobs were stopped, and the
run above started again from an empty build folder.

The routed DEF of the revision-1 layout has sha256 6a546222..., the ECO's
33c08c56..., byte for byte those of the working build from which the
``--record`` figures and the RC correlation record come.

The revision-1 layout
---------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 29 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    3 of 3 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 259 s
    PASS  equiv        6 of 6 items passed, 305 s
    PASS  macros       15 of 15 items passed, 402 s
    PASS  parasitics   3 of 3 items passed, 474 s
    PASS  electrical   19 of 19 items passed, 474 s
    PASS  gatesim      22 of 22 items passed, 478 s
    PASS  slack        39 of 39 items passed, 478 s
    PASS  corners      12 of 12 items passed, 480 s
    PASS  exceptions   3 of 3 items passed, 704 s
    PASS  constrained  19 of 19 items passed, 704 s
    PASS  clocks       16 of 16 items passed, 704 s
    PASS  sdc          23 of 23 items passed, 704 s
    PASS  power        4 of 4 items passed, 788 s
    PASS  routing      6 of 6 items passed, 857 s
    PASS  ir           2 of 2 items passed, 1242 s
    PASS  rtl          7 of 7 items passed, 1293 s
    PASS  lvs          12 of 12 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1346 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2's layout (ECO 1)
----------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 29 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    3 of 3 items passed, 84 s
    PASS  structure    7 of 7 items passed, 120 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  crossings    4 of 4 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  coverage     3 of 3 items passed, 352 s
    PASS  macros       15 of 15 items passed, 353 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   19 of 19 items passed, 429 s
    PASS  slack        39 of 39 items passed, 437 s
    PASS  corners      12 of 12 items passed, 451 s
    PASS  gatesim      24 of 24 items passed, 544 s
    PASS  frozen       4 of 4 items passed, 622 s
    PASS  exceptions   3 of 3 items passed, 662 s
    PASS  clocks       16 of 16 items passed, 663 s
    PASS  constrained  19 of 19 items passed, 663 s
    PASS  sdc          23 of 23 items passed, 665 s
    PASS  power        4 of 4 items passed, 752 s
    PASS  routing      6 of 6 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1197 s
    PASS  rtl          7 of 7 items passed, 1373 s
    PASS  lvs          12 of 12 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 1437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release runs leave out the kit's extra DRC rules, as sign-off does for
a release above 10,000 cells. After the release run, ``signoff run
signoff/lonato_rvr_eco1.toml --only drc`` on the same ECO layout (the
working build's, DEF sha256 33c08c56...) ran them, alone on the machine,
in 1 hour 29 minutes 31 seconds:

::

    PASS  drc          3 of 3 items passed, 5366 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; drc_violations 0

They did not run on the revision-1 layout of release 1.2.

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision-1 layout
     - Release 1.2 (ECO 1)
   * - ``check`` (floorplan and scan targets)
     - 0 missed
     - 0 missed
   * - ``feed-points``
     - equal to ``signoff/feed_points.toml``
     - equal
   * - ``insertion`` (slow corner)
     - 1.773 ns
     - 1.773 ns
   * - ``clock-slew`` (slow corner)
     - 0.388 ns
     - 0.390 ns
   * - ``margins``
     - pass
     - pass
   * - ``rc-correlation``, in a session of its own
     - 2.26% worst, 0.46% mean, stage and new session 0.0 ps apart, pass
     - 2.26% worst, 0.46% mean, stage and new session 0.0 ps apart, pass
   * - ``tm2-spacing``, ``tightenings``, ``reset-crossings``
     - pass, each after its broken copies failed
     - pass, each after its broken copies failed
   * - ``scan-shift``
     - 8 chains, 19,344 flip-flops, 0 wrong bits
     - 8 chains, 19,361 flip-flops, 0 wrong bits
   * - ``reset-sim`` (RTL and routed netlist)
     - every control output known
     - every control output known, ``ID`` 0x52565202
   * - ``views``
     - written and checked (``build/release_views``)
     - written and checked (``build/views``)
   * - ``equiv`` (synthesized and routed netlists)
     - proved in 202 s and 758 s
     - proved in 198 s and 618 s
   * - ``stage-table``, ``congestion-map``
     - written
     - (the revision-1 flow only)

ECO 1 on the rebuilt layout
---------------------------

The ECO's stages ran unchanged but for its global-route repair, which, like
the revision-1 layout's, sizes no cell down. Against the rebuilt start:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - cells moved, removed, resized (sign-off ``frozen``)
     - 0, 0, 0
     - 0, 0, 0
   * - cells added (prediction: 420 at most)
     - 135
     - 135
   * - nets rerouted (prediction: 600 at most)
     - 255
     - 247
   * - pins of start cells moved to another net (``make eco-rewired``)
     - 38 (D 26, RESET_B 6, A 5, SCD 1)
     - 36
   * - worst setup / hold slack, every mode and corner
     - +0.276 / +0.039 ns, as on the revision-1 layout
     - +0.298 / +0.038 ns, as on release 1.0
   * - chain 4 (the new flip-flops' chain)
     - 2,521 to 2,538 flip-flops
     - 2,521 to 2,538
   * - latest ``clk`` sink, clock-tree slew (slow corner)
     - 1.773 ns, 0.390 ns
     - 1.778 ns, 0.395 ns
   * - counter, worst setup / hold (``make eco-paths``)
     - +0.315 / +0.189 ns
     - +0.933 / +0.187 ns
   * - register-block logic, worst setup / hold
     - +0.405 / +0.220 ns
     - +0.440 / +0.218 ns
   * - tree and repair buffers, worst setup / hold
     - +2.321 / +0.455 ns
     - +2.341 / +0.418 ns

The counter's setup slack fell because release 1.1's ECO global-route
repair had sized 20 of its cells up and 3 down in one pass; without
sizing down, that repair resized none of them this time, and they keep
synthesis's sizes. The chain links of the new flip-flops hold +0.220 ns
in shift mode (``count[2]`` to ``count[0]``).
