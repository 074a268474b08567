Release 1.0
===========

Release 1.0 is commit eb0b469. A clean clone of it, with an empty build
folder and an empty ``HOME``, was built and judged by ``make signoff
SIGNOFF_OPTIONS=--release``: synthesis to GDS in 3 minutes 12 seconds on
8 threads, then ``signoff run signoff/lonato_rvr.toml --release`` in both
modes at all three corners (22 minutes 46 seconds), then every project
measurement, the views and both equivalence proofs. The whole ``make
signoff`` took 49 minutes 1 second and exited 0. Every step passed.

The routed DEF of eb0b469 is byte for byte the DEF of 8463e85. Its sha256
begins 0529f267, the same as in the three builds of 8463e85 that
``runs/signoff-8463e85.rst`` names. The GDS files of the release build
and of a working build of 8463e85 differ only in their time stamps:
KLayout's layout compare found them identical. The commits after 8463e85
change documents, the tools' log excerpts and the stage table's reading of
the router's log, but no design or flow input. So the figures that
``doc/flow.rst`` and ``doc/integration.rst`` give for the layout of
8463e85 hold for the release.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 35 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  placement    3 of 3 items passed, 77 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 159 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  crossings    4 of 4 items passed, 243 s
    PASS  mutants      2 of 2 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  macros       15 of 15 items passed, 420 s
    PASS  parasitics   3 of 3 items passed, 470 s
    PASS  electrical   19 of 19 items passed, 470 s
    PASS  gatesim      22 of 22 items passed, 474 s
    PASS  slack        39 of 39 items passed, 475 s
    PASS  corners      12 of 12 items passed, 476 s
    PASS  exceptions   3 of 3 items passed, 709 s
    PASS  constrained  19 of 19 items passed, 709 s
    PASS  clocks       16 of 16 items passed, 709 s
    PASS  sdc          23 of 23 items passed, 710 s
    PASS  power        4 of 4 items passed, 804 s
    PASS  routing      6 of 6 items passed, 876 s
    PASS  ir           2 of 2 items passed, 1226 s
    PASS  rtl          7 of 7 items passed, 1315 s
    PASS  lvs          12 of 12 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1365 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lonato_rvr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty, and there is no ``tb/pending``. The lock
check compared the project's copy of the locked limits. ``record``
compared 17 figures with ``runs/signoff.csv``, which the
``--record`` run on 8463e85 wrote, and all were equal.

What the release run left out
-----------------------------

The sign-off command names these in its notes. They are not waived by
the project:

- DRC ran 590 of the kit's rules and skipped its extra rules, because
  the release has more than 10,000 cells. The ``--record`` run on the same
  DEF ran all 862 rules, extra rules included, in 7110 s and found 0
  markers (``runs/signoff-8463e85.rst``). Density was not checked in
  either run. The SRAMs' insides are left to the kit.
- The ``rtl`` check proves the next state of 17,659 of 19,488
  registers, and rests the other 1,829 on 64 random runs of 20,000
  cycles, with no difference seen. 1,756 of them are arithmetic registers
  of the lanes (FFT stages, autocorrelator, window and cohering
  multipliers), and the rest are in the dealiaser and the sequencer's
  decision. Both equivalence proofs below are complete, register by
  register.
- Power comes from activity in a simulation without cell delays, so
  glitch power is not in it.
- IR drop is static, with ideal supplies at the 350 feed points of each
  rail.
- Crossings are judged by structure. The reset input ``rst_n`` is
  listed with a reason and not verified. The shift mode only shifts
  the chains, so it was not searched.

Figures
-------

All of these come from the same ``make signoff`` on the clean clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup, worst (func, slow)
     - +0.298 ns, ``u_autocorr.c_rot1[3]`` to ``u_autocorr.r1_im[1][35]``
       in lane 0
   * - hold, worst (func and shift, fast)
     - +0.038 ns, ``u_recohere.out_re[17]`` into lane 0's
       ``u_bank_a`` SRAM data pin
   * - shift mode, worst setup / hold
     - +2.814 ns / +0.038 ns
   * - recovered gate interval, single-trip interval, single-trip latency
     - 84.13, 32.00 and 43 cycles
   * - power, sustained workload, typical corner
     - 117.7 mW (clock 25.5 mW, SRAMs 2.2 mW, leakage 0.04 mW)
   * - static IR drop, VDD / VSS
     - 0.091% / 0.102%
   * - DRC, LVS, antenna
     - 0 markers of 590 rules; LVS clean (416,371 instances, 207,518
       nets, 343 ports); 0 antenna nets
   * - routing
     - 8,397,572 um of wire, none on Metal1 or TopMetal2; 0 opens, 0
       shorts, 0 router violations
   * - outline and cells
     - ``die_area_um2`` 5,449,247 (goal at most 5,449,248); 169,996
       synthesized cells; 2,953,667 um2 of cells after routing
   * - mutants
     - 28 of 30 caught, and 20 of 20 in control logic
   * - coverage
     - lines 99.6%, branches 98.8%
   * - clock insertion delay, slow corner
     - 1.778 ns to the latest ``clk`` sink (at most 3.0 ns)
   * - clock-tree slew
     - 0.395 ns worst (slow), 0.112 ns worst at a register or SRAM clock
       pin
   * - RC correlation, 1,000 worst global-route setup paths
     - 4.97% worst, 0.49% mean (at most 5%)
   * - margin schedule
     - pass, setup and hold, against the routed block and this sign-off
       run
   * - scan shift
     - 8 chains, 19,344 scan flip-flops, 0 wrong bits
   * - four-state reset
     - every control output known
   * - reset rules at the clock crossings
     - pass, after the small netlist and its two broken copies
   * - TopMetal2 spacing, feed points, kit tightenings
     - pass
   * - hand-off views
     - every view written and checked, and each check rejected its broken
       copies first
   * - equivalence with the RTL, register by register
     - synthesized netlist proved equivalent in 257 s, routed netlist in
       811 s

Against the ``--record`` run of 8463e85, the sign-off run took 22
minutes 46 seconds instead of 1 hour 58 minutes. Most of the difference is
the DRC's extra rules. The whole ``make signoff`` took 49 minutes instead
of 2 hours 28 minutes.
