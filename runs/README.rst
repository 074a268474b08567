Runs
====

One row for each run that decided something, newest last. Slack is the
worst of every mode and corner: sign-off's where a sign-off run judged the
layout, else the flow's own on extracted parasitics. Overflow is that of
the global route's final congestion report, DRC the router's markers on the
routed layout.

.. list-table::
   :header-rows: 1

   * - Record
     - Layout of
     - Reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GR overflow
     - DRC
     - Area
     - Outcome
   * - ``first-synthesis.rst``
     - 4556104
     - synthesis
     - not recorded
     - not recorded
     - not recorded
     -
     -
     - 161,468 cells
     - two lanes kept
   * - ``first-signoff.rst``
     - 461bab9
     - GDS, whole sign-off
     - +0.069
     - 0
     - +0.042
     - not recorded
     - 0
     - core 5.316 mm2
     - FAIL: structure, electrical, rtl, record
   * - ``rtl-register-names.rst``
     - 6c60fb0
     - GDS, sign-off rtl, equiv, slack, electrical
     - +0.389
     - 0
     - +0.057
     - 0
     - 0
     - 68.1%, 2,977,661 um2 of cells
     - rtl and electrical pass; RTL frozen
   * - ``rc-correlation.rst``
     - 685b9a0
     - GDS, RC correlation
     - +0.437 (flow)
     - 0
     - +0.086 (flow)
     - 0
     - 0
     - 68.1%, 2,977,661 um2 of cells
     - correlation FAIL at 6.88%
   * - ``signoff-6867ddd.rst``
     - 6867ddd
     - GDS, whole sign-off
     - +0.231
     - 0
     - +0.068
     - 0
     - 0
     - 67.6%, 2,961,656 um2 of cells
     - FAIL: structure (allow lists), 28 checks passed
   * - ``signoff-452aa48.rst``
     - 452aa48 (layout of 6867ddd)
     - GDS, whole sign-off
     - +0.231
     - 0
     - +0.068
     - 0
     - 0
     - 67.6%, 2,961,656 um2 of cells
     - SIGNOFF PASS, 29 checks
   * - ``mutant-survivors.rst``
     - a6c47d4
     - sign-off bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - both survivors shown equivalent
   * - ``reset-crossings.rst``
     - b3bf553
     - GDS, reset rules, sign-off bench, coverage, mutants
     - +0.251 (flow)
     - 0
     - +0.070 (flow)
     - 1
     - 0
     - 67.2%, 2,941,164 um2 of cells
     - reset rule met after a second synchronizer
   * - ``signoff-b3bf553.rst``
     - b3bf553
     - GDS, whole sign-off
     - +0.193
     - 0
     - +0.050
     - 1
     - 0
     - 67.2%, 2,941,164 um2 of cells
     - SIGNOFF PASS, 29 checks
   * - ``global-route-overflow.rst``
     - 77f1c2c
     - GDS, sign-off slack check (whole run stopped)
     - +0.288
     - 0
     - +0.039
     - 0
     - 0
     - not recorded
     - overflow cleared; global route 0.048 ns more optimistic than
       sign-off after its margin
   * - ``closure.rst``
     - 07bbc05
     - GDS, sign-off slack check (whole run stopped)
     - +0.194
     - 0
     - +0.048
     - 0
     - 0
     - not recorded
     - global route 0.048 ns more optimistic than sign-off after its
       0.25 ns margin; corner parasitics and a 0.35 ns margin followed
   * - ``signoff-8463e85.rst``
     - 8463e85
     - clean checkout, ``make signoff``, whole sign-off
     - +0.298
     - 0
     - +0.038
     - 0
     - 0
     - 67.4%, 2,953,667 um2 of cells
     - SIGNOFF PASS, 29 checks; own measurements pass
   * - ``release-1.0.rst``
     - eb0b469 (DEF of 8463e85)
     - clean checkout, ``make signoff``, release run
     - +0.298
     - 0
     - +0.038
     - 0
     - 0
     - 67.4%, 2,953,667 um2 of cells
     - SIGNOFF PASS, 30 checks, nothing open; own measurements pass;
       release 1.0
   * - ``eco1.rst``
     - cf4abe7 (ECO 1 on the DEF of eb0b469)
     - ``make eco``, whole sign-off with ``--record``
     - +0.298
     - 0
     - +0.038
     - 0
     - 0
     - 67.4%, 2,955,940 um2 of cells
     - SIGNOFF PASS, 30 checks; no start cell moved, 135 cells added,
       247 nets rerouted; own measurements pass but the RC correlation
       (5.60%, open)
   * - ``release-1.1.rst``
     - 77d0c0a (DEFs of eb0b469 and of the ECO)
     - clean checkout, ``make signoff``, release run of both layouts
     - +0.298
     - 0
     - +0.038
     - 0
     - 0
     - 67.4%, 2,955,940 um2 of cells (ECO)
     - SIGNOFF PASS of both, 30 and 31 checks, nothing open; own
       measurements pass but the ECO's RC correlation (open); release 1.1
   * - ``rc-correlation.rst``, release 1.2
     - 4be07cb (release layout rebuilt, ECO 1 on it)
     - ``make eco``, RC correlation, sign-off ``--record`` of the figures
       that moved
     - +0.276
     - 0
     - +0.039
     - 0
     - 0
     - 2,968,197 um2 of cells (release layout), 2,970,429 (ECO)
     - RC correlation 2.26% on both (was 5.60%); the stage and a new
       session agree to 0.0 ps
   * - ``release-1.2.rst``
     - 4be07cb (both layouts)
     - clean checkout, ``make signoff``, release run of both layouts
     - +0.276
     - 0
     - +0.039
     - 0
     - 0
     - 2,970,429 um2 of cells (ECO)
     - SIGNOFF PASS of both, 30 and 31 checks, nothing open; every own
       measurement passes, RC correlation 2.26%; release 1.2
   * - ``spares.rst``
     - 51c26fc (revision 1 rebuilt with spare groups, ECO 1 on it)
     - ``make eco``, sign-off ``--record`` of the figures that moved
     - +0.312
     - 0
     - +0.053
     - 0
     - 0
     - 68.8%, 3,017,860 um2 of cells (revision 1)
     - 118 spare groups, every site within 167 um of one, every spare
       tied; ECO 1 again with 0 start cells moved, 142 added and 262 nets
       rerouted
   * - ``eco2.rst``
     - 51c26fc (ECO 2 on ECO 1's routed layout)
     - ``make eco2``, equivalence, mask comparison, sign-off ``--record``
       but ``drc``
     - +0.312
     - 0
     - +0.053
     - 0
     - 0
     - 3,020,160 um2 of cells, no cell changed
     - 2 spare cells used and 12 nets rerouted, as predicted; proved
       equal to revision 3; equal to ECO 1 below Metal1
   * - ``release-1.3.rst``
     - 51c26fc (all three layouts)
     - clean checkout, ``make signoff``, release run of the three layouts
       one after another
     - +0.312
     - 0
     - +0.053
     - 0
     - 0
     - 3,020,158 um2 of cells (ECO 2)
     - SIGNOFF PASS of all three, 30, 31 and 31 checks, nothing open;
       every own measurement passes; release 1.3
   * - ``compact.rst`` attempt 1
     - ec5f9ce, attempt 1's settings
     - global route, stopped on overflow
     - stopped
     - 
     - stopped
     - 10
     - not routed
     - 76.4%, 2,978,599 um2 of cells
     - centre-strip gaps of 8 um overflow; back to 40
   * - ``compact.rst`` attempt 2
     - ec5f9ce, attempt 2's settings
     - detailed route, sign-off but ``drc``
     - +0.169 (flow)
     - 0
     - +0.052 (flow)
     - 0
     - 0
     - 76.0%, 2,955,170 um2
     - sign-off ``frozen``: 244 pins out of the released order; pins from the plan
   * - ``compact.rst`` attempt 3
     - ec5f9ce, attempt 3's settings
     - global route, stopped on overflow
     - stopped
     - 
     - stopped
     - 2
     - not routed
     - 76.9%, 3,000,880 um2
     - centre strip's channels full; gaps 60 um
   * - ``compact.rst`` attempt 4
     - ec5f9ce, attempt 4's settings
     - global route, stopped on overflow
     - stopped
     - 
     - stopped
     - 1
     - not routed
     - 75.8%, 2,948,839 um2
     - one track in lane 1's band; routability target 0.85 (4b, density 0.72, not taken)
   * - ``compact.rst`` attempt 4b
     - ec5f9ce, attempt 4's settings with density 0.72
     - global route
     - +0.406 (flow, global routes)
     - 0
     - +0.099 (flow, global routes)
     - 0
     - not routed
     - 76.0%, 2,957,046 um2
     - closes too, with less setup; not taken
   * - ``compact.rst`` attempt 5
     - ec5f9ce
     - detailed route, whole sign-off but the kit's extra DRC rules
     - +0.354
     - 0
     - +0.032
     - 0
     - 0
     - 76.6%, 2,985,279 um2
     - FAIL: ``record`` (no row yet), ``ir`` (attempt 2's feed points);
       margin schedule 0.5 ps over at slow-corner hold; hold margin 0.11
   * - ``compact.rst`` attempt 6
     - attempt 6's settings (``flow/compact.tcl``)
     - detailed route
     - +0.262 (flow)
     - 0
     - +0.047 (flow)
     - 0
     - 0
     - 76.6%, 2,984,343 um2
     - the derivative's layout; its sign-off is in the release record
   * - ``release-2.0.rst``
     - 1d2a931 (all four layouts)
     - clean checkout, ``make signoff``, release run of the four layouts
       one after another
     - +0.328 (derivative), +0.312 (released)
     - 0
     - +0.043 (derivative), +0.053 (released)
     - 0
     - 0
     - 76.6%, 3,014,622 um2 of cells (derivative)
     - SIGNOFF PASS of all four, nothing open, records equal; released
       layouts equal release 1.3's; the derivative's ``margins`` could not
       run (missing prerequisite, fixed in 9628617); exit 2, release 2.0
       not declared
   * - ``release-2.0.rst``
     - 5aad3a1 (all four layouts)
     - clean checkout, ``make signoff``, release run of the four layouts
       one after another
     - +0.328 (derivative), +0.312 (released)
     - 0
     - +0.043 (derivative), +0.053 (released)
     - 0
     - 0
     - 76.6%, 3,014,622 um2 of cells (derivative)
     - SIGNOFF PASS of all four, nothing open, records equal; released
       layouts equal release 1.3's; every project step passed on all four
       layouts; exit 0 in 2 h 11 min 20 s: release 2.0
   * - ``release-2.0.rst``, extra DRC rules
     - 5aad3a1, the release run's build
     - ``signoff run --only drc`` without ``--release``, all 862 rules,
       on the derivative and on ECO 2's layout
     -
     -
     -
     -
     - 0 (both)
     -
     - PASS on both (5,524 s and 6,191 s); a first ECO 2 run beside the
       derivative's ran out of memory and failed
   * - ``release-2.0.rst``, extra DRC rules
     - 0c20b89's working build of the revision-1 and ECO 1 layouts, equal
       to release 1.3's record
     - ``signoff run --only drc`` without ``--release``, all 862 rules,
       each alone
     -
     -
     -
     -
     - 0 (both)
     -
     - PASS on both (5,831 s and 5,823 s, 9.1 and 9.4 GiB); the extra rules
       have found 0 markers on all four layouts of release 2.0
   * - ``release-2.0.rst``, density before fill
     - f0da90c's working build of the derivative, release 2.0's layout
     - ``signoff run --only drc`` in a trial configuration with the kit's
       density rules and without the extra rules
     -
     -
     -
     -
     - 103 density markers, 0 of the 590 main rules
     -
     - FAIL as expected without fill: Metal1 to TopMetal2 below their
       minimum global densities, Metal2 to Metal5 below 25% in every
       800 um window; left to the chip's fill
   * - ``revision-4.rst``, first layout
     - revision 4 before the third commit's refusal, working build
     - detailed route, flow's extracted timing
     - +0.255 (flow)
     - 0
     - +0.076 (flow)
     - 0
     - 0
     -
     - superseded by the refusal of a third held commit
   * - ``revision-4.rst``
     - 02047a2's working build
     - GDS, whole sign-off with ``--record`` and the kit's extra DRC rules,
       every project step
     - +0.271
     - 0
     - +0.028
     - 0 (5,250 first)
     - 0 (862 rules)
     - 4,899,889 um2 die, 76.0% of the rows
     - SIGNOFF PASS, 118 min, 39.0 GiB; then bench, coverage, mutants and
       gate simulation recorded again with the final testbench
   * - ``weak-floor.rst``
     - the reference model of revisions 3 and 4
     - ``scripts/floor_statistics.py``, 20,000 gates of each kind, seed 32
     -
     -
     -
     -
     -
     -
     - a floor of 3 octaves passes 0.35% of single-trip gates, 93.5% of
       weak trips 10 dB under and no noise-only gate; the specification's
       example corrected
   * - ``release-3.0.rst``
     - 62e46e9, clean checkout
     - release run, ``make signoff SIGNOFF_OPTIONS=--release``
     - +0.271
     - 0
     - +0.028
     - 0
     - 0
     - 4,899,889 um2 die
     - SIGNOFF PASS with nothing open, record equal; every project step
       passed; exit 0 in 35 min 49 s: release 3.0
   * - ``held-commit-refusal.rst``
     - revision 4's RTL, release 3.0
     - simulation, 36 core resets that held two commits
     -
     -
     -
     -
     -
     -
     - a third commit written up to 3 ``clk`` cycles after the first
       held one is made is refused, from 4 cycles on taken; the
       specification's sentence corrected
