Design review
=============

The plan was reviewed twice before design work by reviewers who had no part
in it and got only the requirements and the plan. Each finding came with a
failing case, and the plan or the specification was changed as the table
says. Rows 1 to 8 are serious. The last column names the testbench run,
assertion, script or sign-off run in this repository that covers the row.
Testbench runs are the ``+test=`` runs of ``tb/lonato_rvr_tb.sv``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The block divided ``clk`` for AXI4-Lite itself, so the chip's master
       could run one ``clk`` cycle off. With opposite parity an AXI input
       had 12.9032 - 12.8516 - 0.2 = -0.15 ns, and a core reset alone chose
       the parity again.
     - serious
     - The chip gives ``clk_axi`` on ``s_axi_aclk``. Both clocks are created
       on their ports, timed together and listed as related, and the
       ``clk_axi`` tree is balanced to ``clk``.
     - sign-off timing in ``func`` on the AXI ports and every crossing;
       runs ``reset_core`` and ``core_reset_axi`` (AXI traffic across a core
       reset)
   * - 2
     - Bank A read and written in the same cycles: the T2 spectrum was
       written at about 106-137 while the inverse pass read bank A from 105.
     - serious
     - T1 spectrum to bank A, T2 to bank B, recohered output written after
       each bank's reads, one free cycle at every hand-over, and the
       schedule derived from the pass latency (specification, Lane
       schedule).
     - the one-access assertion in every SRAM wrapper, in every run; run
       ``workload`` (back-to-back recovered gates, weak beats against the
       model)
   * - 3
     - Weak-trip pairing from bit-reversed output needed 63 reads in 32
       cycles.
     - serious
     - Inverse output written in natural order to both banks, then a paired
       pass reads one word of each bank per cycle.
     - runs ``workload`` and ``gaps`` (every weak beat of the cases
       ``recovered`` and ``mixed`` against the model)
   * - 4
     - A load that the source stalls mid-gate ran into the previous gate's
       paired samples, which had no stall path.
     - serious
     - The paired pass waits and runs only while the autocorrelator is not
       loading.
     - run ``gaps`` (``smp_valid`` gaps inside gates with recovered gates in
       flight)
   * - 5
     - With 256 slots full, a new gate's strong beat waited behind 255
       others, about 223 cycles after its last beat.
     - serious
     - Admission only while fewer than N = 24 strong beats are undelivered,
       N derived from the 80-cycle budget; weak beats never hold back a
       strong beat.
     - run ``stall`` (``FIGURE stall_latency_cycles``), run ``workload``
       (``FIGURE single_trip_latency_cycles``)
   * - 6
     - A code-table write at cycle 120 left a gate's strong trip cohered with
       the old code and its weak trip with the new one.
     - serious
     - Two table banks, a commit register, a bank bit carried by each gate;
       see also row 16.
     - runs ``tables`` and ``reset_axi``
   * - 7
     - The outline was sized before scan: 15,000 flip-flops at 14.5 um2 more
       each push 62% to about 67%.
     - serious
     - The outline is sized from the first synthesis with every flip-flop
       counted as a scan flip-flop.
     - ``scripts/check_floorplan.py`` in CI (utilization at the floorplan)
   * - 8
     - The centre strip (1,510 um with gaps) did not fit the east half and
       covered the ``mom_`` pins.
     - serious
     - Centre strip from about x = 680 um to 2,190 um, ``mom_`` pins and the
       output register above it on the east edge.
     - floorplan script (macros and pins placed by query),
       ``scripts/check_floorplan.py`` and ``signoff run --early`` in CI
   * - 9
     - A core reset in mid-gate misframed every later gate, since framing
       was only a beat count.
     - minor
     - ``smp_last`` marks the last beat and a gate of the wrong length is
       counted and dropped; row 19 removed the discard rule that came with
       this fix.
     - runs ``length`` and ``reset_core`` (a core reset at each beat)
   * - 10
     - Decision window too short: sums, scaling, power, compare and ratio
       take about 12 cycles, not 4.
     - minor
     - Decision budgeted at 12 cycles, sums copied to decision registers.
     - run ``workload`` (``FIGURE single_trip_latency_cycles`` against 80)
   * - 11
     - One-cycle port conflicts at bank hand-overs.
     - minor
     - One free cycle at every hand-over in a macro.
     - the one-access assertion in every SRAM wrapper
   * - 12
     - ``LANES`` = 3 has no place in the floorplan.
     - minor
     - The floorplan is redesigned if the first synthesis moves ``LANES``.
     - the first synthesis count and the decision in the run records
   * - 13
     - The block takes the whole 3% drop, leaving none for the chip's
       TopMetal2.
     - minor
     - None. The 3% is the block's own limit at its pins; the feed points
       model the chip's TopMetal2 crossings.
     - sign-off ``ir`` with the feed points of the integration notes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The decision never checked that a weak trip exists. A single-trip
       gate at 20 dB SNR has about 16 dB between its strong trip and the
       noise in another trip's lag sums, so it was recovered, held a lane
       for the recovery path and sent a false weak beat.
     - serious
     - A weak trip must pass a floor from R0 and the gate's noise entry
       before the ratio test (specification, Decision).
     - run ``workload`` (noisy and noise-only gates in the single-trip
       throughput, their beats against the model); the model's own tests
   * - 15
     - The plan paired the lags the wrong way round for the stated pulse
       order, swapping R(T1) and R(T2) and so the velocity.
     - serious
     - The beat's time order is stated. R(T2) is formed within a beat and
       R(T1) across beats.
     - the model's lag-order test on samples from pulse times; every case
       is generated from pulse times
   * - 16
     - Writes to the idle bank after a commit changed tables that gates in
       flight still used, and a register reset cleared that bank.
     - serious
     - Banked writes are refused with SLVERR while a commit is pending or a
       gate uses the idle bank (``STATUS.BUSY``); a register reset keeps
       both banks.
     - run ``tables`` (write while busy), run ``reset_axi``
   * - 17
     - An asynchronous reset of one domain changed flip-flops that the other
       domain samples, so a running domain could go metastable.
     - serious
     - Every flip-flop that launches a path into the other domain is reset
       synchronously. The core's reset reaches the register block through
       a synchronizer reset by the core, which a second synchronizer reset
       by the register domain samples before any register logic reads it.
     - runs ``reset_axi`` and ``reset_both`` (a reset in each cycle of a
       transfer); ``make reset-crossings`` on the routed netlist
   * - 18
     - Hold between the two clock pins was closed without the skew the chip
       may leave between them.
     - serious
     - The integration notes allow 150 ps, and the constraints add it to the
       uncertainty between ``clk`` and ``clk_axi`` in both directions.
     - sign-off ``sdc`` and ``slack`` in ``func``
   * - 19
     - The discard rule after a core reset dropped a complete, valid first
       gate.
     - minor
     - Rule removed; framing starts at the first beat after reset and the
       length check drops a partial gate.
     - runs ``length`` and ``reset_core``

Review of ECO 1
---------------

ECO 1 (revision 2, the censored-gate count) changes the architecture, so
its plan had the same review before work began. Rows E1 to E6 are its
findings. The runs named here are those of the ECO's sign-off configuration
and of ``make ci`` and ``make signoff`` on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Widening the core read select (``core_dropped``, a ``clk_axi``
       register) to a source field adds a ``clk_axi`` flip-flop, which the
       layout step would put on a ``clk`` leaf and chain. Equivalence then
       fails on its clock, or the floorplan check finds a register on
       another clock's chain.
     - serious
     - No new ``clk_axi`` flip-flop. 0x020 decodes to the target of the
       core's counters that 0x00C has, and the core side takes
       ``CENSORED_GATES`` when bit 3 of the index that already crosses is
       set (8 for 0x020, 3 for 0x00C).
     - equivalence of the ECO's routed netlist with the patched RTL (CI
       ``equiv_layout``, sign-off ``equiv`` and ``rtl``); ``make check
       LAYOUT=eco`` (no register on another clock's chain)
   * - E2
     - One new clock leaf cannot take about 17 new flip-flops at fanout 8,
       and the release's leaves average 7 sinks, so few spare pins exist.
       The ``scan_en`` and core-reset trees gain the same loads.
     - minor
     - The 17 flip-flops form groups of at most 8, and each group gets a new
       clock leaf, core-reset buffer and scan-enable buffer beside the
       nearest buffer of that tree whose input net has room, fed from that
       net. Repair of the new nets follows at global route.
     - sign-off ``electrical`` on the ECO's layout; ``make insertion`` and
       ``make clock-slew`` with ``LAYOUT=eco``
   * - E3
     - CI at 29 min 13 s plus the ECO's function checks, stages and a second
       16-minute routed proof goes to about 45 min.
     - minor
     - CI runs the function checks and the routed proof on the ECO only, and
       runs independent steps side by side; the release's proofs go to
       ``make signoff``.
     - CI's time on a clean checkout with an empty ``HOME`` (README)
   * - E4
     - The start database has filler in every free site, so removing filler
       for new cells breaks ``[frozen]`` placement ("no start cell
       removed").
     - minor
     - The plan listed the filler under ``except``. Sign-off's comparison
       leaves filler out (0 cells removed with 254 fillers displaced) and
       refuses an exception that matches no change, so none is listed. The
       fill stage puts every other filler back under its own name.
     - sign-off ``frozen`` on the ECO's layout
   * - E5
     - The locked bench checks ``ID`` = 0x52565201 and expects SLVERR at
       0x020, so a bench patch that only adds tests fails on revision 2.
       ``ID_VALUE`` was missing from the RTL changes. (Every run fails, not
       only ``registers``, since each reads ``ID`` after power-on.)
     - minor
     - ``ID_VALUE`` is in the RTL patch, and the bench patch changes both
       checks.
     - every bench run of the ECO configuration; run ``registers`` (0x020
       read and refused writes)
   * - E6
     - Saturation needs 65,535 censored gates (over 2 million cycles), past
       the bench's 200,000-cycle watchdog and sign-off's bench time.
     - minor
     - A small formal property set of ``rvr_censored_count`` proves it by
       k-induction, run in CI.
     - ``make eco-formal`` (CI ``eco_formal``), which also requires the same
       properties to fail on a copy that wraps

Review of spare cells and ECO 2
-------------------------------

The plan for spare cells and the metal-only ECO 2 (revision 3) had the same
review before work began. Rows S1 to S9 are its findings. The runs named
here are those of ``make signoff`` on the three layouts (revision 1 with
spares, ECO 1 and ECO 2) and of ``make ci``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops on ``clk`` stitched into the nearest chain land in
       the ``clk_axi`` chain in the register block's region. The chain then
       mixes clocks without a lockup latch, and no spare can serve a fix in
       the register block.
     - serious
     - Each spare flip-flop takes the clock that most flip-flops around its
       group take, from the ungated root net, and the scan stage puts it on
       a chain of that clock. 7 groups take ``clk_axi``.
     - ``make check`` (chains by clock, every scan register on a chain) on
       all three layouts; ``make scan-shift`` through every chain;
       sign-off timing in ``shift``; ``make spares`` requires each spare
       flip-flop's clock, scan enable and chain
   * - S2
     - Three whole sign-off runs of a level above the size that is said to
       fit the machine; one release run of release 1.2 ran out of memory
       beside another job.
     - serious
     - The three sign-off runs go one after another in ``make signoff``,
       each beside the project's measurements of the layout before it, and
       each records its wall time and peak memory
       (``scripts/measure_run.py``).
     - the release run of release 1.3 (``runs/release-1.3.rst``)
   * - S3
     - The boundary change needs an 18-bit equality, about 18 xnor2 and a
       tree, spread over many groups and long wires.
     - minor
     - Two xnor2 per group, and a prediction before the layout run. The
       comparison turned out to be one carry-save sum in the netlist, so
       the change moves only its bit-0 carry: one xnor2 and one mux2 of
       one group (``runs/eco2.rst``).
     - ECO 2 record, prediction against result; sign-off timing of ECO 2;
       ``equiv`` of ECO 2's routed netlist with the revision-3 RTL
   * - S4
     - A grid point on a macro leaves sites beside the SRAM strips about
       280 um from a group.
     - minor
     - Grid rows run along each strip's edges, points on a macro move to
       the nearest free rows, and the stage adds groups where a site is
       still over 188 um away.
     - ``make spares`` (largest distance, 167 um on all three layouts, and
       a copy without the decisive group that must fail)
   * - S5
     - About 24 tied pins a group; the tie stage's one-tie-a-load rule
       could split them into about 2,600 ties.
     - minor
     - Each group has its own four low and one high tie, eight pins at
       most on each, and the tie stage keeps them untouched and checks
       them afterwards.
     - ``make spares`` (cells and ties per group, ties over eight pins
       fail); sign-off ``electrical``
   * - S6
     - Nothing checked that ECO 1 uses no spare, since its ``[frozen]``
       keeps only the placement.
     - minor
     - The spare listing reports each spare as tied or used, and fails on
       a used one on revision 1's and ECO 1's layouts.
     - ``make spares`` on ECO 1's layout (and on a copy with one spare
       input moved, which must fail)
   * - S7
     - ``equiv`` compares with the resynthesized RTL, so ECO 2 needs
       revision 3 synthesized whole.
     - minor
     - ``make eco2-synth`` synthesizes the revision-3 RTL as ECO 2's
       ``files.synth``.
     - sign-off ``equiv`` and ``rtl`` on ECO 2; ``make equiv`` on ECO 2
   * - S8
     - ``base_layers`` reads the database, not the masks.
     - minor
     - ``make base-layers`` compares ECO 2's GDS with ECO 1's on every
       layer below Metal1 and on the placed base cells.
     - ``make base-layers`` in ``make signoff`` and CI, after a copy with
       one cell moved by a site has been seen to fail
   * - S9
     - The plan's early floorplan figures are older than the frozen
       outline, and release 1.2 was not defined in the plan.
     - minor
     - Release 1.2 is defined in the plan; the specification carries the
       frozen outline's figures.
     - none needed

Review of the compact derivative
--------------------------------

The plan for the compact derivative (revision 3 in a smaller outline,
release 2.0) had the same review before work began. Rows C1 to C8 are its
findings. The runs named here are those of ``make signoff`` on the four
layouts and of ``make ci``; ``runs/compact.rst`` records the derivative's
attempts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core of 2,504 x 1,919 um, rounded up to whole sites and rows,
       gives a die of 4,904,552 um2, over the 4,900,000 um2 goal.
     - serious
     - The derivative's settings give the core as 5,212 sites by 508 rows
       (``core_grid`` in ``flow/compact.tcl``), counted in database units,
       for a die of 4,899,889 um2; one more row or site would miss the
       goal.
     - sign-off ``goals`` (``die_area_um2``) of ``lonato_rvr_compact``;
       ``make check LAYOUT=compact`` (aspect 1.303)
   * - C2
     - The rows were taken as the core less 0.85 mm2; measured on cut
       rows the derivative is about 79% full after routing, and the padded
       scan netlist alone about 70% at global placement, above the
       released density of 0.68.
     - serious
     - Row density taken from the flow's own legal placement (76.6% on
       the derivative's rows, 68.8% on the released ones); placement
       density 0.75 and routability target 0.85 set from the derivative's
       own global routes; the remedies for the multiplexer areas tried in
       the order the flow document names.
     - global-route overflow, tightest area and congestion map of each
       attempt in ``runs/compact.rst``; router DRC; sign-off ``routing``
   * - C3
     - The floorplan check held every layout to 62% within one point, so
       at about 69% it would fail for good or need a new figure.
     - serious
     - The specification derives the derivative's 68.9%; the check reads
       the layout's settings files in order, so each layout is held to
       its own figure.
     - ``make check`` on all four layouts, each first run with the other
       outline's figure, which must fail
   * - C4
     - Revision 3's design description was not locked, so a bench run
       could be dropped unseen.
     - serious
     - All three design descriptions are locked, and
       ``lonato_rvr_compact`` uses ``eco/rev3/design.json``.
     - sign-off ``lock`` on every configuration
   * - C5
     - The derivative shares the stage scripts with the released layouts;
       an edit for it could move a released macro by a site, and every
       check would still pass against the rebuilt layouts.
     - serious
     - ``make released-layouts`` compares the rebuilt revision-1, ECO 1
       and ECO 2 layouts with release 1.3's record: the routed DEFs'
       sha256 and a digest of every GDS layer below Metal1.
     - ``make released-layouts`` in ``make signoff`` and CI, after copies
       with one cell moved by a site are seen to fail
   * - C6
     - The global-route overflow row of ``signoff/pending`` was one key for
       every layout.
     - minor
     - The global-route stage reads the row of its own configuration
       (``signoff_name`` in the settings; ``lonato_rvr_compact`` for the
       derivative).
     - the global-route stage of each layout; the derivative's attempts
       1, 3 and 4 stopped on their overflow
   * - C7
     - The one feed-points file has straps outside the derivative's die.
     - minor
     - ``signoff/feed_points_compact.toml`` from the derivative's grid, and
       ``make feed-points`` compares each layout with its own file.
     - sign-off ``ir`` of ``lonato_rvr_compact``; ``make feed-points
       LAYOUT=compact``
   * - C8
     - Python byte-code written into ``model/`` or ``tests/cases/`` by the
       tests would enter the lock if the lock were copied from a working
       tree.
     - minor
     - The lock holds the tracked files of the released commit only, and
       the repository keeps byte-code out of version control.
     - sign-off ``lock`` in CI and in the release run
