Whole sign-off of the frozen RTL
================================

The layout of commit 6867ddd (RTL of 6c60fb0, frozen outline, fitted RC
table) was built with ``make final gds``, copied to ``build/frozen`` and
judged with ``signoff run signoff/lonato_rvr.toml -D flow=build/frozen
--record``. Both modes ran at all three corners. The run took 116 minutes,
most of it in DRC (6940 s).

::

    FAIL  structure    6 of 7 items passed, 139 s
          fail listed: 2 [[allow]] names that match no finding: constant_output scan_out*, unread_input scan_in*
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed, 6940 s
    SIGNOFF FAIL lonato_rvr (not signed off): 28 passed; failed: structure

Every other check passed. The one miss was in the configuration: the scan
ports were still on the ``[[allow]]`` lists from before the chains were
stitched, and the stitched chains now drive and read them. Commit e13df5c
took them off, and ``--only structure`` then passed 7 of 7. The figures
written to ``runs/signoff.csv`` by this run were replaced by the next whole
run.

Slack by mode and corner
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.231
     - +0.204
   * - func
     - typical
     - +1.943
     - +0.126
   * - func
     - fast
     - +2.405
     - +0.068
   * - shift
     - slow
     - +2.769
     - +0.204
   * - shift
     - fast
     - +3.032
     - +0.068

The worst setup path runs inside lane 1's FFT multiplier (``twiddle_re`` to
its product register). The worst hold path at the fast corner ends at an
SRAM data pin of the reorder store, which the flow's hold margin of 0.1 ns
covers.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - DRC (862 rules) and LVS
     - 0 markers, 0 opens, 0 shorts, 401,926 instances compared
   * - Antenna
     - 0 nets over a rule
   * - Static IR drop at the TopMetal2 feed points
     - VDD 0.081% (0.975 mV), VSS 0.078%
   * - Power, workload at the typical corner
     - 117.5 mW (clock 25.5 mW, macros 2.2 mW)
   * - Worst slew, capacitance, fanout (slow)
     - 0.947 ns of 1.2, 43.7 fF of 64, 8 of 8
   * - Clock skew at the registers, port skew
     - 0.153 ns, 0.037 ns
   * - Cells, utilization
     - 170,008 synthesized, 208,250 placed, 67.6%
   * - Wire length, vias
     - 8.33 m, 1,452,854
   * - Coverage, mutants
     - lines 99.6%, branches 98.8%, mutants 28 of 30 and 20 of 20

The two surviving mutants (``busy_count`` of the FFT engine never reset, and
``!engine_inverse`` stuck in lane control's ``inverse_go``) are the same as
before the freeze.

Own measurements on the same layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make insertion``
     - latest ``clk`` sink 1.959 ns at the slow corner (at most 3.0),
       register skew 0.146 ns, SRAM clock pins 0.62 ns ahead of the mean
       register, ``clk_axi`` mean within 0.01 ns of ``clk``
   * - ``make clock-slew``
     - worst 0.401 ns on the clock tree, 0.116 ns at a clock pin, both
       modes and every corner (at most 1.2)
   * - ``make rc-correlation``
     - 1,000 worst paths within 4.43% (mean 0.52%)
   * - ``make margins``
     - no stage more optimistic than extraction after its margin
   * - ``make scan-shift``
     - 8 chains, 19,344 flip-flops, 0 wrong bits
   * - ``make tm2-spacing``
     - no TopMetal2 shape in the GDS
   * - ``make equiv-layout``
     - routed netlist equal to the RTL register by register (798 s)

Layout stages
-------------

Made by ``make stage-table`` from the flow's stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
     - Utilization
     - Cell area (um2)
     - GR overflow
     - Router DRC
   * - placement
     - placement
     - -0.153
     - -2.880
     - -0.513
     - -0.214
     - 63.6%
     - 2,738,550
     - 
     - 
   * - clock tree
     - placement
     - +0.477
     - +0.000
     - +0.173
     - +0.100
     - 68.0%
     - 2,970,855
     - 
     - 
   * - global route
     - global routes
     - +0.381
     - +0.000
     - +0.198
     - +0.100
     - 67.8%
     - 2,961,656
     - 0
     - 
   * - detailed route
     - extracted
     - +0.266
     - +0.000
     - +0.177
     - +0.089
     - 67.8%
     - 2,961,656
     - 
     - 0

Global route: overflow by round 451, 64, 31, 3 tracks, then 0 in the final congestion report; the router stops with an error on overflow left at the end.
Placement slack is read with ideal clocks before the tree's useful skew and repair.
