Release 2.0: the release run of 5aad3a1
=======================================

Release 2.0 is release 1.3's three layouts (the revision-1 layout with its
spare cells, ECO 1 on it and ECO 2 on ECO 1) rebuilt unchanged, and the
compact derivative, revision 3 as a full-mask layout in a die of 4,899,889
um2 (``runs/compact.rst``). A clean clone of commit 5aad3a1, with an empty
build folder and an empty ``HOME``, was built and judged by ``make signoff
SIGNOFF_OPTIONS=--release VERIFY_THREADS=8``. The run rebuilt all four
layouts from the checkout and ran the four sign-off runs one after another,
each beside the project's measurements of the layout before it, then the
measurements of the derivative. The whole ``make signoff`` took 2 hours 11
minutes 20 seconds (7,880 s) on the 15 cores and ended with exit status 0.
Nothing else ran on the machine beside it.

Outcome:

- All four sign-off runs ended SIGNOFF PASS with nothing open, and each
  compared its figures with ``runs/signoff.csv`` and found them equal: the
  three released configurations with the rows of release 1.3's
  ``--record`` runs, and ``lonato_rvr_compact`` with the row of the
  derivative's ``--record`` run of the same layout (every check but
  ``drc``, on the working build of the same scripts). ``signoff/pending``
  is empty.
- ``make released-layouts`` found the rebuilt revision-1, ECO 1 and ECO 2
  layouts equal to release 1.3's record: their routed DEFs byte for byte
  (sha256 1acdba0b..., 87a0f0fa... and df399fd0...) and every GDS layer
  below Metal1 shape for shape, after it had rejected copies with one cell
  moved by a site.
- Every project step passed on all four layouts, the derivative's margin
  schedule among them (below).

So release 2.0 is signed off as the specification defines it. Every
figure that sign-off reports equals that of the earlier release run of
1d2a931 (below) but the simulator's run time; the layouts are the same.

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
     - 25.2 min
     - 34.9 GiB
     - nothing
   * - ``lonato_rvr_eco1``
     - 31 passed
     - 27.3 min
     - 40.4 GiB
     - revision 1's measurements
   * - ``lonato_rvr_eco2``
     - 31 passed
     - 27.5 min
     - 38.0 GiB
     - ECO 1's measurements
   * - ``lonato_rvr_compact``
     - 31 passed
     - 26.6 min
     - 37.6 GiB
     - ECO 2's measurements

The derivative's sign-off run
-----------------------------

::

    PASS  frozen       1 of 1 items passed, 667 s
    PASS  power        4 of 4 items passed, 891 s
    PASS  routing      6 of 6 items passed, 1045 s
    PASS  ir           2 of 2 items passed, 1374 s
    PASS  rtl          7 of 7 items passed, 1444 s
    PASS  lvs          12 of 12 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr_compact: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` held the pins' edges and order to release 1.3's routed DEF
(ECO 2's), and ``goals`` read a die of 4,899,888.8 um2 against 4,900,000.
The three released runs ended ``SIGNOFF PASS lonato_rvr: 30 passed``,
``SIGNOFF PASS lonato_rvr_eco1: 31 passed`` and ``SIGNOFF PASS
lonato_rvr_eco2: 31 passed`` with the figures of release 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 1 with spares
     - ECO 1
     - ECO 2
     - Compact derivative
   * - worst setup / hold slack, every mode and corner
     - +0.312 / +0.053 ns
     - +0.312 / +0.053 ns
     - +0.312 / +0.053 ns
     - +0.328 / +0.043 ns
   * - power, sustained workload, typical corner
     - 120.3 mW
     - 120.4 mW
     - 120.4 mW
     - 119.9 mW
   * - static IR drop, VDD / VSS
     - 0.104% / 0.102%
     - 0.104% / 0.102%
     - 0.104% / 0.102%
     - 0.117% / 0.089%
   * - die area
     - 5,449,247 um2
     - 5,449,247 um2
     - 5,449,247 um2
     - 4,899,889 um2
   * - cell area, wire length
     - 3,017,861 um2, 8.372 m
     - 3,020,158 um2, 8.386 m
     - 3,020,158 um2, 8.386 m
     - 3,014,622 um2, 8.081 m
   * - synthesized cells (``files.synth``)
     - 169,996
     - 171,935
     - 171,955
     - 171,955
   * - ``rtl``: compare points left to random runs
     - 1,828 of 60,073
     - 1,822 of 60,124
     - 1,828 of 60,124
     - 1,834 of 60,124
   * - DRC (590 rules), LVS, antenna
     - 0 markers, clean, 0
     - 0 markers, clean, 0
     - 0 markers, clean, 0
     - 0 markers, clean, 0

The release runs leave out the kit's extra DRC rules above 10,000 cells,
as sign-off does. After the release run, ``signoff run
signoff/lonato_rvr_compact.toml -j 14 --only drc`` on the release run's
build (the same GDS) ran all 862 of the kit's rules, the extra ones
included, on the derivative and found 0 markers, in 5,524 s; its largest
process peaked at 8.9 GiB resident. Density was not checked. The same
check on ECO 2's layout, started beside it with 6 cores, ran the machine
out of memory: the kernel ended one of its rule processes, and the check
failed with ``klayout exited with -9`` after 3,102 s, before it had
finished. Started again alone with 14 cores on the same build, it ran all
862 rules on ECO 2's layout, release 1.3's final one, and found 0 markers
in 6,191 s (largest process 9.4 GiB).

The same check, each run alone with 14 cores, on the revision-1 and ECO 1
layouts of the working build of 0c20b89, which ``make released-layouts``
had just found equal to release 1.3's record (routed DEFs byte for byte,
every GDS layer below Metal1 shape for shape), as release 2.0's are: all
862 rules and 0 markers on each, in 5,831 s on revision 1 (``signoff run
signoff/lonato_rvr.toml -j 14 --only drc``, peak 9.1 GiB resident) and
5,823 s on ECO 1 (``signoff/lonato_rvr_eco1.toml``, peak 9.4 GiB). The
extra rules have now found 0 markers on all four layouts of release 2.0.

The derivative's project steps
------------------------------

All from the release run of 5aad3a1.

.. list-table::
   :header-rows: 1

   * - Step
     - Result in the release run
   * - ``check``
     - 0 missed; 19,473 of 19,473 scan flip-flops on a chain; the other
       outline's utilization rejected first
   * - ``feed-points``
     - 330 points on each rail, equal to ``signoff/feed_points_compact.toml``
   * - ``insertion``
     - latest ``clk`` sink 1.716 ns (slow), 1.087 ns (typical), 0.741 ns
       (fast)
   * - ``clock-slew``
     - worst 0.442 ns (slow corner, at the ``clk_axi`` root's input)
   * - ``margins``
     - pass: every stage's setup and hold fell by less than its margin to
       the extraction and to the sign-off run; the largest hold fall,
       0.088 ns from global route to sign-off at the slow corner, against
       the margin of 0.11 ns; the largest setup fall, 0.133 ns from global
       route at the slow corner, against 0.35 ns
   * - ``rc-correlation``
     - 2.91% worst, 0.41% mean on the 1,000 worst paths, in a session of
       its own
   * - ``tm2-spacing``, ``tightenings``, ``reset-crossings``,
       ``scan-shift``, ``reset-sim``
     - pass
   * - ``spares``
     - 112 groups, 1,568 spares tied, 181.4 um at most
   * - ``views``
     - every view written and checked, after each check rejected its
       broken copy
   * - ``equiv``
     - the synthesized and the routed netlist proved equal to revision 3
       (207 s and 205 s)
   * - ``stage-table``
     - detailed route +0.262 / +0.047 ns (setup slow, hold fast), 76.6%,
       0 router DRC; global route 6,647 tracks over after the first routes
       and 0 at the end
   * - ``congestion-map``, ``pin-plan``
     - map written; the pin plan equals release 1.3's layout's

The released layouts' project steps passed with release 1.3's figures.

The earlier release run of 1d2a931
----------------------------------

The same command on a clean clone of 1d2a931 took 2 hours 6 minutes 27
seconds and ended with exit status 2. All four sign-off runs ended
SIGNOFF PASS with nothing open and with the figures above (``lonato_rvr``
23.8 min and 35.5 GiB, ``lonato_rvr_eco1`` 26.6 min and 40.6 GiB,
``lonato_rvr_eco2`` 26.0 min and 38.5 GiB, ``lonato_rvr_compact`` 26.1 min
and 35.5 GiB), and the released layouts compared equal. Every project step
passed on the three released layouts and every one but one on the
derivative. The derivative's margin schedule (``make margins
LAYOUT=compact``) stopped at once: ``margin_schedule: FAIL missing
build/compact/flow/8_place_report_slack.txt``. ``make compact`` did not
build the placement report stage, whose slack table is the schedule's
first reading; the working build had it from ``make compact-place``.
Commit 9628617 makes ``make compact`` build it and ``make margins`` ask for
it. It changes no stage's command or input, so the run of 5aad3a1 rebuilt
the same layouts, and its margin schedule passed.

CI after the release records
----------------------------

CI on a clean checkout of 50e6e6d, which changes only documents since
5aad3a1, stopped after 467 s: the machine's disk was full, and the router
could not write ECO 2's netlist database (``cannot write the database: No
space left on device``), so the steps after it failed too. Nothing in the
project was wrong. With the disk cleared, ``.ci/run`` on a clean clone of
the same commit, with an empty build folder and an empty ``HOME``, passed
all 34 steps in 1,317 s (21 minutes 57 seconds), alone on the machine. Its
build folder peaked at 21.9 GiB (sampled every 30 s). ``.ci/run`` now reads
the free space of the build folder's file system before anything else and
stops at once below 28 GiB, with the free and needed figures; with
``CI_BUILD_FREE_GIB=100000`` it stopped with exit status 1, and with the
default it went on to ``make ci``.

The CI of f0da90c, the same way on a clean clone, passed all 34 steps in
1,225 s (20 minutes 25 seconds), with one sign-off DRC run of the
derivative beside it for about its first 9 minutes. Its build folder peaked at
21.9 GiB.

Density before fill
-------------------

Sign-off leaves the kit's density rules out unless a configuration asks
for them, since they judge a chip after fill. A trial configuration, the
derivative's with ``[decks] density = true`` and ``extra_rules = false``
and not part of the project, ran ``--only drc`` on the derivative's GDS in
the working build of f0da90c (``make compact`` up to date, the layout of
release 2.0). It took 1,725 s (peak 7.7 GiB) and failed, as an unfilled
block must: the 590 main rules and the maximum densities passed, and the
block is below every minimum global density of Metal1 to TopMetal2
(Metal1 32.6%, Metal2 13.0%, Metal3 18.0%, Metal4 14.4%, Metal5 10.6%
against 35%; TopMetal1 7.3% and TopMetal2 0% against 25%), and Metal2 to
Metal5 are below 25% in all 24 of the 800 um windows. The block's GDS has
no metal fill, and ``doc/integration.rst`` (Metal fill) tells the chip to
fill over it.

