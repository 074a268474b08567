Release 1.3
===========

Release 1.3 is commit 51c26fc: revision 3 of the block, made by ECO 2 in
metal alone on ECO 1's layout, which is built on the revision-1 layout with
its spare cells (``runs/spares.rst``, ``runs/eco2.rst``). A clean clone of
it, with an empty build folder and an empty ``HOME``, was built and judged
by ``make signoff SIGNOFF_OPTIONS=--release VERIFY_THREADS=8``. The run
rebuilt all three layouts from the checkout and ran the three sign-off runs
one after another, each beside the project's measurements of the layout
before it, then the measurements of ECO 2's layout. The whole ``make
signoff`` took 1 hour 43 minutes 17 seconds on the 15 cores. Nothing else
ran beside it but two sessions that drew the README's pictures from the
working build in its first minutes.

All three sign-off runs ended SIGNOFF PASS with nothing open, and each
compared its figures with ``runs/signoff.csv`` (written by the ``--record``
runs of the same layouts) and found them equal. Every project step passed
on all three layouts, and ``make signoff`` ended with exit status 0.
``signoff/pending`` is empty. So release 1.3 is signed off as the
specification defines it; the README's open items say what that leaves
unchecked.

The routed DEFs of the revision-1 layout and of ECO 1 have sha256
1acdba0b... and 87a0f0fa..., byte for byte those of the working build
from which the ``--record`` figures and the other records come.

Each sign-off run, as ``scripts/measure_run.py`` recorded it. Peak memory
is the resident memory of the run's whole process tree, summed every two
seconds, and the runs beside it are not in it.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Checks
     - Wall time
     - Peak memory
     - Beside it
   * - ``lonato_rvr`` (revision 1 with spares)
     - 30 passed
     - 23.3 min
     - 37.3 GiB
     - nothing
   * - ``lonato_rvr_eco1``
     - 31 passed
     - 24.6 min
     - 38.4 GiB
     - revision 1's measurements
   * - ``lonato_rvr_eco2``
     - 31 passed
     - 25.1 min
     - 38.2 GiB
     - ECO 1's measurements

ECO 2's sign-off run
--------------------

::

    PASS  frozen       4 of 4 items passed, 613 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  routing      6 of 6 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1214 s
    PASS  rtl          7 of 7 items passed, 1374 s
    PASS  lvs          12 of 12 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr_eco2: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` found 0 changes in the base layers, pins, pin order and
outline against ECO 1's routed DEF, and the goals read 0 cells added,
removed, moved and resized and 12 nets rerouted (at most 30). The revision-1
and ECO 1 runs ended ``SIGNOFF PASS lonato_rvr: 30 passed`` and ``SIGNOFF
PASS lonato_rvr_eco1: 31 passed``, the latter with ``frozen`` placement
unchanged, 142 cells added (at most 420) and 262 nets rerouted (at most
600).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 with spares
     - ECO 1
     - ECO 2 (release 1.3)
   * - worst setup / hold slack, every mode and corner
     - +0.312 / +0.053 ns
     - +0.312 / +0.053 ns
     - +0.312 / +0.053 ns
   * - power, sustained workload, typical corner
     - 120.3 mW
     - 120.4 mW
     - 120.4 mW
   * - static IR drop, VDD / VSS
     - 0.104% / 0.102%
     - 0.104% / 0.102%
     - 0.104% / 0.102%
   * - cell area, wire length
     - 3,017,861 um2, 8.372 m
     - 3,020,158 um2, 8.386 m
     - 3,020,158 um2, 8.386 m
   * - synthesized cells (``files.synth``)
     - 169,996
     - 171,935
     - 171,955
   * - ``rtl``: next states left to random runs
     - 1,828 of 19,488
     - 1,822 of 19,505
     - 1,828 of 19,505
   * - DRC (590 rules), LVS, antenna
     - 0 markers, clean, 0
     - 0 markers, clean, 0
     - 0 markers, clean, 0

The release runs leave out the kit's extra DRC rules above 10,000 cells,
as sign-off does, and they did not run to the end on release 1.3's
layouts.

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Revision 1 with spares
     - ECO 1
     - ECO 2
   * - ``check`` (floorplan, chains by clock)
     - 0 missed, 19,462 of 19,462 scan flip-flops on chains
     - 0 missed, chain 4 2,554
     - 0 missed
   * - ``spares``
     - 118 groups, 1,652 spares tied, 167.0 um at most
     - the same, every spare tied
     - 1,650 tied, 2 used, 167.0 um
   * - ``insertion`` (slow corner)
     - 1.877 ns
     - 1.877 ns
     - 1.877 ns
   * - ``clock-slew`` (slow corner), any pin / clock pins
     - 0.444 / 0.157 ns
     - 0.444 / 0.184 ns
     - 0.444 / 0.184 ns
   * - ``margins``
     - pass
     - pass
     - pass
   * - ``rc-correlation``, in a session of its own
     - 3.34% worst, 0.43% mean, stage and new session 0.0 ps apart
     - 3.34% worst, 0.43% mean, 0.0 ps
     - 3.34% worst, 0.43% mean, 0.0 ps
   * - ``tm2-spacing``, ``tightenings``, ``reset-crossings``,
       ``feed-points``
     - pass, each after its broken copies failed
     - pass
     - pass
   * - ``scan-shift``, ``reset-sim``
     - pass; every control output known
     - pass; ``ID`` 0x52565202
     - pass; ``ID`` 0x52565203
   * - ``views``
     - written and checked (``build/release_views``)
     - written and checked (``build/eco1_views``)
     - written and checked (``build/views``)
   * - ``equiv`` (synthesized and routed netlists)
     - proved in 207 s and 437 s
     - proved in 210 s and 486 s
     - proved in 201 s and 505 s, against revision 3
   * - ``base-layers``, ``eco2-compare``, ``eco2-tests``
     -
     -
     - masks below Metal1 equal to ECO 1's (after the moved copy
       failed); 409,824 cells, none changed, 12 nets changed; 4 tests
       pass
   * - ``stage-table``, ``congestion-map``
     - written
     -
     -
