Whole sign-off: SIGNOFF PASS after the reset-crossing fix
==========================================================

Commit b3bf553 (RTL of 6c60fb0 with the register block's second
synchronizer, the testbench of 05773b2), rebuilt from synthesis with ``make
final gds THREADS=8`` in 5 minutes 22 seconds, copied to
``build/frozen_b3`` and judged with ``signoff run signoff/lonato_rvr.toml -D
flow=build/frozen_b3 --record`` in both modes at all three corners. The run
took 2 hours 4 minutes, 7399 s of it in DRC. A second build of the same
commit on a clean checkout gave the same DEF, byte for byte.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  placement    3 of 3 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 226 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  structure    7 of 7 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 322 s
    PASS  crossings    4 of 4 items passed, 337 s
    PASS  equiv        6 of 6 items passed, 442 s
    PASS  macros       15 of 15 items passed, 545 s
    PASS  gatesim      22 of 22 items passed, 682 s
    PASS  electrical   19 of 19 items passed, 690 s
    PASS  parasitics   3 of 3 items passed, 692 s
    PASS  slack        39 of 39 items passed, 710 s
    PASS  corners      12 of 12 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 1051 s
    PASS  constrained  19 of 19 items passed, 1052 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  sdc          23 of 23 items passed, 1052 s
    PASS  power        4 of 4 items passed, 1170 s
    PASS  routing      6 of 6 items passed, 1254 s
    PASS  rtl          7 of 7 items passed, 1726 s
    PASS  ir           2 of 2 items passed, 1854 s
    PASS  lvs          12 of 12 items passed, 1883 s
    PASS  drc          3 of 3 items passed, 7399 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lonato_rvr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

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
     - +0.193
     - +0.147
   * - func
     - typ
     - +1.893
     - +0.099
   * - func
     - fast
     - +2.345
     - +0.050
   * - shift
     - slow
     - +2.754
     - +0.147
   * - shift
     - typ
     - +2.934
     - +0.099
   * - shift
     - fast
     - +3.030
     - +0.050

Against the layout of 6867ddd
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 6867ddd
     - b3bf553
   * - setup, worst (func, slow)
     - +0.231 ns
     - +0.193 ns
   * - hold, worst (func, fast)
     - +0.068 ns
     - +0.050 ns
   * - worst slew (slow)
     - 0.947 ns
     - 1.058 ns (``u_reorder._05148_/B1``, at most 1.2)
   * - power, sustained workload, typical
     - 117.5 mW
     - 116.8 mW
   * - static IR drop, VDD / VSS
     - 0.081% / 0.078%
     - 0.084% / 0.085%
   * - synthesized cells
     - 170,008
     - 169,996
   * - cell area, utilization
     - 2,961,656 um2, 67.6%
     - 2,941,164 um2, 67.2%
   * - DRC markers, LVS, antenna nets
     - 0, clean, 0
     - 0, clean, 0
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - global-route overflow, final report
     - 0
     - 1 track on one Metal2 gcell edge
   * - router DRC markers
     - 0
     - 0

The slack is 38 ps less at setup and 18 ps less at hold. The layout moved
with the netlist. The flow's own extraction read the fast-corner hold
20 ps better (+0.070 ns) than sign-off did, inside the margin schedule. The global route ended
one track over the adjusted Metal2 capacity on one gcell edge, where the
router reported free tracks, and detailed routing left no marker. A
scratch build with the Metal2 share kept back at 0.38 instead of 0.4 left
the same edge one track over, with the same slack, so the share was kept.
The edge lies in lane 0's autocorrelator, and the tightest area of the
route is at 104% of what detailed routing can fill. The figures are
written to ``runs/signoff.csv``.

Project measurements on the same layout
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - clock insertion delay, slow corner
     - 1.841 ns to the latest ``clk`` sink (SRAM clock pins 1.134 to
       1.415 ns)
   * - clock-tree slew, slow corner
     - 0.357 ns worst, 0.091 ns worst at a clock pin
   * - global-route delay against OpenRCX, 1,000 worst paths
     - 3.02% worst, 0.46% mean
   * - margin schedule
     - pass
   * - scan shift, 8 chains
     - 0 wrong bits
   * - four-state reset simulation
     - every control output known
   * - reset rules at the clock crossings
     - pass (``reset-crossings.rst``)
   * - TopMetal2 spacing, feed points
     - pass, feed points unchanged
   * - equivalence of the routed netlist with the RTL
     - proved, register by register

Not judged by this run: the two mutants that the mutants check names as
survivors, which ``make mutant-proofs`` shows to change no output
(``mutant-survivors.rst``).
