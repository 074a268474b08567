Whole sign-off of the closure layout
====================================

Commit 8463e85 was cloned into an empty folder and built and judged by
``make signoff SIGNOFF_OPTIONS=--record``: synthesis to GDS in 3 minutes
26 seconds on 8 threads, then ``signoff run signoff/lonato_rvr.toml
--record`` in both modes at all three corners (1 hour 58 minutes, 7110 s of
it in DRC), then the project's own measurements. The whole ``make signoff`` took
2 hours 28 minutes and passed every step. The layout differs from
b3bf553 by the placement padding and routability target, the tie stage,
the global-route margin of 0.35 ns, and the corner parasitics of the
flow's own reading. The RTL is that of b3bf553. The clean build gave the
same DEF, byte for byte, as the working build and as a CI checkout of the
same commit.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 26 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    3 of 3 items passed, 43 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  antenna      1 of 1 items passed, 164 s
    PASS  grid         7 of 7 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  crossings    4 of 4 items passed, 235 s
    PASS  mutants      2 of 2 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  macros       15 of 15 items passed, 330 s
    PASS  parasitics   3 of 3 items passed, 504 s
    PASS  electrical   19 of 19 items passed, 505 s
    PASS  slack        39 of 39 items passed, 510 s
    PASS  corners      12 of 12 items passed, 511 s
    PASS  gatesim      22 of 22 items passed, 512 s
    PASS  exceptions   3 of 3 items passed, 796 s
    PASS  constrained  19 of 19 items passed, 797 s
    PASS  clocks       16 of 16 items passed, 797 s
    PASS  sdc          23 of 23 items passed, 798 s
    PASS  power        4 of 4 items passed, 866 s
    PASS  routing      6 of 6 items passed, 1071 s
    PASS  ir           2 of 2 items passed, 1358 s
    PASS  rtl          7 of 7 items passed, 1443 s
    PASS  lvs          12 of 12 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 7110 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lonato_rvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the outline fixed at RTL freeze: ``die_area_um2``
5.4492e+06 (at most 5.4492e+06). ``signoff/pending`` is empty.

Slack by mode and corner (ns)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.298
     - +0.161
   * - func
     - typ
     - +1.926
     - +0.102
   * - func
     - fast
     - +2.441
     - +0.038
   * - shift
     - slow
     - +2.814
     - +0.161
   * - shift
     - typ
     - +2.967
     - +0.102
   * - shift
     - fast
     - +3.049
     - +0.038

The worst setup path runs inside lane 0's autocorrelator, from
``u_autocorr.c_rot1[3]`` to ``u_autocorr.r1_im[1][35]`` (+0.298 ns at
the slow corner). The worst hold path ends at an SRAM data pin, from
``g_lane[0].u_lane.u_recohere.out_re[17]`` into ``u_bank_a.u_macro``
(+0.038 ns at the fast corner), as in earlier layouts.

Against the layout of b3bf553
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - b3bf553
     - 8463e85
   * - setup, worst (func, slow)
     - +0.193 ns
     - +0.298 ns
   * - hold, worst (func, fast)
     - +0.050 ns
     - +0.038 ns
   * - power, sustained workload, typical
     - 116.8 mW
     - 117.7 mW
   * - static IR drop, VDD / VSS
     - 0.084% / 0.085%
     - 0.091% / 0.102%
   * - synthesized cells
     - 169,996
     - 169,996
   * - cell area, utilization
     - 2,941,164 um2, 67.2%
     - 2,953,667 um2, 67.4%
   * - routed wire length
     - 8,252,228 um
     - 8,397,572 um
   * - DRC markers of 862 rules, LVS, antenna nets
     - 0, clean, 0
     - 0, clean, 0
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - final global-route overflow
     - 1 track on one Metal2 gcell edge
     - 0
   * - router DRC markers
     - 0
     - 0

Setup gained 105 ps and hold lost 12 ps, both with the new placement:
the sign-off slack check of 77f1c2c, the first layout with it, read
+0.288 and +0.039 ns. The worst hold path has stayed at the SRAM data pins
of the lanes' banks, which hold repair keeps 0.1 ns clear on its own
estimate. The figures are written
to ``runs/signoff.csv``.

Project measurements on the same layout
---------------------------------------

All from the same ``make signoff``, which ran each step after the sign-off
run.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - clock insertion delay, slow corner
     - 1.778 ns to the latest ``clk`` sink (at most 3.0); ``clk_axi``
       registers 0.039 ns from the ``clk`` register mean
   * - clock-tree slew
     - 0.395 ns worst (at ``clkbuf_0_s_axi_aclk/A``, slow corner), 0.112 ns
       worst at a register or SRAM clock pin
   * - RC correlation, 1,000 worst global-route setup paths
     - 4.97% worst, 0.49% mean (at most 5%)
   * - margin schedule against the routed block and sign-off
     - pass, setup and hold (``doc/flow.rst``, Margin schedule)
   * - scan shift
     - 8 chains, 19,344 scan flip-flops, 0 wrong bits
   * - four-state reset simulation
     - every control output known
   * - reset rules at the clock crossings
     - pass, after the small netlist and two broken copies
   * - TopMetal2 spacing
     - 0 TopMetal2 shapes, after the self-test found its one miss
   * - IR-drop feed points
     - 350 a net, equal to ``signoff/feed_points.toml``
   * - kit tightenings
     - pass (159 delay cells from hold repair, 3,132 clock nets on clock
       cells, nothing on TopMetal2, no limit above 1.2 ns)
   * - hand-off views
     - every view written and checked, every broken copy rejected
   * - equivalence with the RTL, register by register
     - both proved equivalent, the synthesized netlist in 272 s and the
       routed one in 940 s

Not covered
-----------

- The RC correlation passes by 0.03 points. Its worst paths run from the
  sequencer into the register block's read data.
- The flow's estimates stay on nominal parasitics. The setup margins
  carry the difference to sign-off's slow corner.
- Sign-off's ``rtl`` check proves 58,244 of 60,073 compare points and
  rests the other 1,829 on 20,000 random cycles, as it says.
- DRC leaves the SRAMs' insides to the kit and did not check density.

The layout picture is ``doc/layout.png``, drawn by ``make picture`` from
this layout.
