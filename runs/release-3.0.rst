Release 3.0: the release run of 62e46e9
=======================================

Release 3.0 is revision 4 of the block (``runs/revision-4.rst``) as a
full-mask layout in the compact outline of release 2.0. A clean clone of
commit 62e46e9, with an empty build folder and an empty ``HOME``, was
built and judged by ``make signoff SIGNOFF_OPTIONS=--release
VERIFY_THREADS=8``. The run applied the patches of revisions 2 to 4,
synthesized the result, laid it out from the floorplan to the GDS, and ran
the sign-off run beside the project's measurements of the layout. The
whole ``make signoff`` took 35 minutes 49 seconds (2,149 s) on the 15
cores and ended with exit status 0. Nothing else ran on the machine beside
it.

Outcome:

- The sign-off run ended SIGNOFF PASS with nothing open (30 checks passed;
  ``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable) in
  31.6 minutes with 35.6 GiB at most, and ``record`` found all 19 figures
  equal to ``runs/signoff.csv``, the row of the ``--record`` run of the
  same layout in 02047a2's working build. ``signoff/pending`` is empty.
- The routed DEF equals that of the ``--record`` run byte for byte, so the
  kit's extra DRC rules, which the release run leaves out as sign-off does
  above 10,000 cells, found 0 markers on this layout in that run.
- Every project step passed (below).

So release 3.0 is signed off as the specification defines it.

The sign-off run
----------------

::

    PASS  ir           2 of 2 items passed, 1703 s
    PASS  lvs          12 of 12 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 1875 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_recovered_gate_cycles=89.5 synth_cells=1.6826e+05 die_area_um2=4.8999e+06
    cell_area_um2=2.988e+06 wire_length_um=7.7556e+06 power_mw=151.43 setup_slack_ns=0.27121
    hold_slack_ns=0.028367 timed_endpoints=80550
    SIGNOFF PASS lonato_rvr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (revision 4)
     - Release 2.0 (derivative, revision 3)
   * - setup slack, worst of both modes and every corner
     - +0.271 ns (slow corner)
     - +0.328 ns
   * - hold slack
     - +0.028 ns (fast corner)
     - +0.043 ns
   * - die; cells
     - 4,899,889 um2; 2,987,967 um2 of cells, 76.0% of the rows
     - 4,899,889 um2; 3,014,622 um2
   * - static IR drop, VDD / VSS
     - 0.161% / 0.103%
     - 0.117% (VDD)
   * - power, typical corner
     - 151.4 mW on the workload run, which now streams 90 recovered gates
     - 119.9 mW
   * - recovered gate, single-trip gate, latency
     - 89.50 (sustained), 32, 43 cycles
     - 84.13 (from idle), 32, 43 cycles
   * - synthesized cells
     - 168,258
     - 171,955
   * - ``rtl``: compare points left to random runs
     - 1,823 of 60,127
     - about 1,830 of 60,000
   * - DRC, LVS, antenna
     - 0 markers (590 rules; 862 in the ``--record`` run of the same
       layout), LVS clean, 0 antenna nets
     - 0 markers, LVS clean, 0

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check``
     - 0 missed; 19,474 scan flip-flops on chains; the other outline's
       utilization rejected first
   * - ``feed-points``
     - 330 points a net (33 straps by 10 rows), equal to
       ``signoff/feed_points_compact.toml``
   * - ``insertion``
     - latest ``clk`` sink at 1.699 ns (slow), 1.107 ns (typical), 0.777 ns
       (fast)
   * - ``clock-slew``
     - worst 0.497 ns at the ``s_axi_aclk`` root buffer's input, 0.095 ns
       at a clock pin (slow), against 1.2 ns
   * - ``margins``
     - passes against the extraction
   * - ``rc-correlation``
     - 3.14% worst, 0.41% mean over the 1,000 worst paths
   * - ``tm2-spacing``
     - 0 TopMetal2 shapes, after the self-test found its one miss
   * - ``spares``
     - 112 groups, 1,568 spares tied, 181.4 um at most
   * - ``scan-shift``
     - every chain shifts (SCAN SHIFT PASS)
   * - ``reset-sim``
     - every control output known after both resets, in the RTL and the
       routed netlist
   * - ``reset-crossings``
     - passes; 0 registers reset asynchronously reaching kept state, after
       the five broken test netlists were rejected
   * - ``tightenings``
     - passes, after two broken copies failed
   * - ``views``
     - every view written and checked, each check after rejecting a broken
       copy; the Liberty models within 10 ps of the flat layout (40 ps with
       the port drivers) at every corner
   * - ``equiv``
     - synthesized netlist equal to revision 4's RTL (240 s) and routed
       netlist equal (779 s), register by register
   * - ``stage-table``, ``congestion-map``
     - written
   * - ``pin-plan``
     - all 341 signal pins on the plan's edges and layers, in its order,
       after a plan with two pins swapped was rejected
